aeq_tile: landing checks seen to fail
=====================================

``make tile-ci`` builds the tile through global placement and then runs
``flow/aeq_tile/ci_checks.tcl`` once for each mode and
``scripts/check_floorplan.tcl`` on a legalized copy of the placement. Each was
run once on a deliberately bad input, made outside the repository so that no
committed file changed.

Constraints
-----------

A copy of the flow with ``grad_data[*]`` misspelled as ``grad_dta*`` in the
functional SDC, read through ``AEQ_ROOT`` pointing at the copy::

    FAIL func SDC: [WARNING STA-0366] port 'grad_dta*' not found.
    tile CI checks, func: 1 failures

The same copy with the ``grad_*`` outputs left out of both output delays::

    Warning: There are 50 output ports missing set_output_delay.
    Warning: There are 50 unconstrained endpoints.
    FAIL check_setup: Warning: There are 50 output ports missing set_output_delay.

A pattern with a bus index that matches nothing (``grad_dat[*]``) stops
``read_sdc`` itself, which the script reports as a failure too::

    FAIL func SDC: Error: aeq_tile_func.sdc, 40 stoi

Floorplan and scan
------------------

The legalized database with the west SRAM turned from MY to R0, so that its
pins face the die edge::

    FAIL u_grad_store.u_sram_0.u_macro is not flush with the core's west edge
    FAIL u_grad_store.u_sram_0.u_macro (R0) faces its pins away from the tile
    FAIL place24989 lies in the keep-out of u_grad_store.u_sram_0.u_macro
    ...
    floorplan and scan check: 3038 failures

During development the same script caught cells added after the grid without
a supply connection (13,598 pins of timing-driven and port buffers), which is
why every stage that adds cells ends with ``global_connect``.

What is not covered
-------------------

* In shift mode OpenSTA passes no clock edge through a clock gate whose SE is
  held at 1, so the shift SDC is only checked for names that match nothing.
  Unconstrained endpoints are judged in the functional mode.
* An output that has only a ``-min`` output delay is not reported by
  ``check_setup``; sign-off's own constrained check sees it.
