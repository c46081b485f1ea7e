aeq: placement of the top on the L floorplan
============================================

Two runs of the top through ``make top-report``: floorplan, grid, scan swap,
placement and repair of the top's own cells, with the eight tiles as fixed
macros from their placed views. Timing is at SS and FF with the functional
SDC (5% derates, 27 ps setup uncertainty), ideal clocks and placement
parasitics. The floorplan and its track budgets are in ``doc/floorplan.rst``.

top-p1
------

The RTL of commit ``469eaa8`` with the tile of run ``tile-p1`` (155.520 x
93.150 um) and ABC's speed script. Fences around TOP made the global placer
diverge and the legalizer stop with ``DPL-0017``, so ``place.tcl`` now places
the port and transport registers by script at the mean of their pins, keeps
the top's logic in TOP by blockages during global placement only, and lifts
them for repair. The run then placed, and missed by 265 ps::

    corner SS   setup WNS -264.6 ps, TNS -612050.4 ps, hold WNS -7.5 ps
    corner FF   setup WNS -64.3 ps, TNS -9991.7 ps, hold WNS -9.9 ps

The worst paths, in order:

* ``scan_en`` into the tiles and every SE pin, timed as an input of ``hclk``
  with 500 ps outside and a 909 ps bound into ``clk``. ``scan_en`` is static
  in function, and its net has about 6,000 loads across the die.
* The tap update: the sum of four tiles into ``operand_q`` (23 cells) and the
  step multiply into ``partial_carry``, about 240 ps over.
* The AHB address into ``ahb_hrdata`` on ``hclk``, 153 ps over.

Fix: the functional SDC holds ``scan_en`` at 0 by case analysis, and the
shift mode times every path from it. Both levels synthesize with ABC's area
script, which had taken the tile from -56 ps to +276 ps at synthesis.

top-p2
------

Commit ``eaa01b3`` (the SDC change, ABC's area script), with the tile of run
``tile-p2`` (180.036 x 97.200 um). The die became 565.164 x 437.400 um. The
first repair stopped 0.9 ps short of the target, on the tap update::

    u_tap_update_x.partial_sum_q[12]$_DFF_P_/D   849.56  895.46  -45.90 (VIOLATED)
    u_tap_update_x.step[3]$_SDFFE_PN0P_/D        851.07  896.09  -45.03 (VIOLATED)

A second repair on the legalized placement, with a 15 ps margin, is now the
stage ``place_repair.tcl``. It ended at::

    corner SS   setup WNS 0.4 ps, TNS 0.0 ps, hold WNS -7.6 ps
    corner FF   setup WNS 344.3 ps, TNS 0.0 ps, hold WNS -9.9 ps
    top cells   35714, 4620.1 um2, plus 7584 taps and end caps
    SLVT share  21.3%

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-p1``
     - ``top-p2``
   * - SS setup WNS
     - -264.6 ps
     - +0.4 ps
   * - SS setup TNS
     - -612.1 ns
     - 0
   * - top cells
     - 32,364
     - 35,714
   * - SLVT share of the top's cells
     - 5.0%
     - 21.3%

Wall times of ``top-p2`` on 10 threads: tile views 21 to 23 s a corner,
synthesis 99 s, floorplan 32 s, grid 244 s, placement 1,363 s, second repair
271 s.

What is open
------------

* Hold (-7.6 ps at SS, -9.9 ps at FF) waits for the clock trees and hold
  repair; the FF figures carry no wire capacitance.
* The top's own scan chains and their join through the tiles are not
  stitched, so ``scan_out`` is still tied low.
* No global route was run, so the channel track budgets are not yet checked
  against congestion.
