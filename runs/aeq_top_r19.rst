aeq: the request-arm RTL laid out on the frozen kit
====================================================

Run ``top-r19``: the top from the RTL of ``f058798`` on ``tile-r7``'s
routed database, with the flow of ``df18dcf`` up to the trim and the trim of
``e331da8``. The RTL change is in ``aeq_core_cfg`` and ``aeq_regs``: the
core arms its configuration and tap request takes only once the fabric's
synchronized ``CORE_IN_RESET`` has come back high and low through a new
synchronizer (``u_sync_reset_seen``) and the request has been seen low.

The RTL change
--------------

The reset-crossing bench's new case ``core_reset_after_apply`` drives
``rst_n`` low 100 to 800 ps after the ``hclk`` edge that ends the data phase
of an ``APPLY`` write, across one or two ``clk`` edges, over 26 phases:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset_after_apply`` (416 points)
   * - ``181042c`` (before the change)
     - fails 57, all with a one-edge pulse: 17, 14, 11, 8, 5 and 2 of 26
       phases for falls of 100 to 600 ps; ``STATUS`` reads 0x0 11.58 ns
       after ``rst_n`` rises, and the ``APPLY`` at beat 40 is answered OKAY
   * - ``f058798``
     - passes, as do the other three cases (660, 213 and 18 points)

On ``f058798``, ``signoff run signoff/aeq.toml --only
lock,design,bench,coverage,mutants`` passes (5 checks), and so does the
four-state reset simulation of the RTL (``reset_x.py``). CI's steps pass
on ``74969b3`` (``.ci/run`` in a clean checkout, 9 steps).

Flow changes
------------

* Scan inputs (``df18dcf``). ``top-r18``'s post-route repair left the scan
  inputs into ``u_tile_x0`` at +16 to +23 ps of hold at FF, and sign-off
  read -8.2 ps at ``scan_in[3]`` after the second route and the trim. The
  repair now runs once more for those four inputs against a minimum input
  delay 30 ps earlier (``TOP_SCAN_IN_HOLD_EXTRA``). Here it left them at
  +40 to +85 ps, and the final report's worst hold is +3.2 ps elsewhere.
* SLVT share (``e331da8``). The first trim of this run left 12,689 of the
  top's 42,711 cells SLVT (29.7%, against at most 28%): the post-route
  repair made 976 Vt swaps and the trim 1,583 (476 in ``top-r18``). The
  trim now takes SLVT cells with at least 40 ps of setup slack to LVT until
  at most 27% are SLVT (``flow/common/slvt_swaps.tcl``). The trim and the
  final stage were run again: 1,158 swaps, SLVT 27.0%, SS setup -50.5 ps
  (-50.6 ps before).

Stages
------

``make top-final`` from an empty top folder, ``TOP_THREADS=10`` up to the
first route, 12 from the repair on:

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - tree and its repair
     - SS setup -47.9 ps, FF hold +10.0 ps
     - 407 s
   * - global route
     - 570 overflows; SS setup -120.3 ps, FF hold +3.1 ps
     - 123 s
   * - first detailed route
     - 17 markers; 29.7 GB
     - 3,221 s
   * - repair on its parasitics
     - routed SS -113.6 ps, FF hold -20.4 ps; repaired SS -73.1 ps (at
       ``u_tap_update_y.step[9]``), FF hold +10.0 ps; 388 slew buffers,
       1,013 resized, 87 hold buffers
     - 178 s
   * - second route of the whole die
     - 1,122 global-route overflows, 107 relay inputs kept their wires,
       0 markers; 32.3 GB
     - 2,500 s
   * - trim
     - routed SS -103.2 ps, FF hold +1.6 ps; 103 slew swaps, then useful
       skew (3 delay chain swaps) and the SLVT cap; -48.7 ps by its own
       report
     - 502 s

The final reports (``final_report_func.txt``, ``final_report_shift.txt``)::

    func   SS  setup WNS    -50.5 ps  TNS    -4204.4 ps  hold WNS     12.2 ps
    func   FF  setup WNS    150.6 ps  TNS        0.0 ps  hold WNS      3.2 ps
    shift  SS  setup WNS     11.6 ps  TNS        0.0 ps  hold WNS     12.2 ps
    shift  FF  setup WNS    474.2 ps  TNS        0.0 ps  hold WNS      3.2 ps
    cells 42711 (5532.6 um2), SLVT 27.0%, physical cells 1203119

The setup misses are inside the tap update again, but here they are paths
of logic depth rather than detoured wires: the worst,
``u_tap_update_y.in_word[0][46]`` to ``operand_q[27]``, runs through 21
SLVT cells, most of them fractional (``NAND2xp5``, ``NOR2xp33``,
``INVxp33``), for 809 ps after the register, and the next, ``u_tap_update_x.partial_carry_q[28]`` to ``acc_q[135]``
(-49.0 ps) and ``u_tap_update_y.partial_carry_i[14]`` to ``acc_i[138]``
(-46.6 ps), are the accumulators' carry chains. The trim's useful skew
stopped after five moves, with no delay chain stage left whose swap helps.
So this run is worse in setup than ``top-r18`` (-39.5 ps, TNS -0.52 ns)
and ``top-r16`` (-22.4 ps), and better in hold.

Kit-update ECO
--------------

Run ``top-eco-r19``: ``make top-eco`` on ``top-r19`` at ``e331da8``
(swap, first route and repair at 12 threads, the rest at 10), with the
cells that repair adds padded by two free sites a side (``74969b3``). The
swap (``swap_report.txt``)::

    banned instances resized: 17894
    banned instances rebuilt: 1757, from 3514 new cells
    swapped        SS  setup WNS   -128.1 ps   hold WNS   -102.8 ps
    swapped        FF  setup WNS    285.1 ps   hold WNS   -113.3 ps
    repaired       SS  setup WNS    -15.0 ps   hold WNS     15.4 ps
    repaired       FF  setup WNS    288.9 ps   hold WNS      6.0 ps
    cells added by repair, padded in legalization: 4490
    nets to route again: 34337 of 49354

In the 8 x 12 um window at the west edge where ``top-eco-r18``'s first
route stalled, the swap leaves 746 cells (642 of them hold buffers)
covering 57.4 of the 96 um2, against 883 cells on 67.4 um2 with one site a
side and 1,031 on 78.1 um2 unpadded.

The route then went as the stages of ``eco/eco.mk`` expect:

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - first route (34,337 nets)
     - 0 markers after 11 iterations; 34.1 GB at 12 threads
     - 2,672 s
   * - repair on its parasitics
     - routed SS -115.9 ps, FF hold -12.2 ps; repaired SS +15.2 ps, FF
       hold +6.0 ps by the estimate; 1,529 nets changed
     - 289 s
   * - second route (10 threads)
     - 0 markers; 31.0 GB
     - 2,900 s
   * - trim
     - routed SS -142.2 ps on one endpoint; 73 Vt swaps; SS -23.1 ps,
       FF hold +3.2 ps
     -

``make top-eco-report top-eco-check``::

    func           SS  setup WNS    -23.1 ps  TNS      -23.1 ps
    func           SS  hold  WNS      9.6 ps  TNS        0.0 ps
    func           FF  setup WNS    210.8 ps  TNS        0.0 ps
    shift          SS  setup WNS     32.4 ps  TNS        0.0 ps
    shift          FF  hold  WNS      3.2 ps  TNS        0.0 ps
    cells       49061, 6460.9 um2
    utilization 59.6 %
    SLVT        12479 cells, 25.4 %
    instances: 49808 frozen, 49069 final; 8129 added, 8868 removed, 18512 resized
    ECO check: pass

The one setup miss is ``u_window.win_lanes[381]`` to
``u_xport_win_y3/q[93]``, whose last net takes 384 ps (the same endpoint
missed by 17.7 ps in ``top-eco-r14``). The padding cleared the spot at the
west edge: the first route had 42 markers after its iteration 3, where
``top-eco-r18``'s unpadded route had 373, and none at its end.

Sign-off and own checks
-----------------------

``signoff run signoff/aeq.toml --record -j 4`` on ``top-r19`` (at
``e331da8``, about 2 hours beside the ECO's routes, most of it DRC) ends::

    SIGNOFF FAIL aeq (not signed off): 25 passed; failed: levels; open: slack, electrical, constrained

* slack: setup -50.5 ps at SS, 202 of 13,801 endpoints (TNS -4.20 ns);
  hold passes in both modes.
* electrical: 61 pins over the slew limit at SS (54 at FF), worst
  1.377 ns at ``u_xport_win_y1/q[14]``, the routes round a tile.
* constrained: the shift mode's cut launches of ``scan_en``.
* levels: the tile's recorded run predates the top's RTL change, which its
  record counts as a change. ``signoff run signoff/aeq_tile.toml
  --record`` and ``signoff/aeq_tile_eco.toml --record`` on the same GDS
  then gave SIGNOFF PASS (27 and 29 checks, figures unchanged), and
  ``signoff run signoff/aeq.toml --only lock,levels`` passes ``levels``.
  The full top run was not repeated.
* passed: DRC, LVS, routing, IR (1.95% VDD, 2.16% VSS), power 304.8 mW,
  clocks and port skew, crossings (18 items), equivalence, gate-level
  simulation, bench, coverage, mutants and goals.

``make own-checks CHECK_THREADS=2``: the four-state reset simulation and
the metrics pass (SLVT 27.0% at the top). Scan shift passes (top chains of
13,360 and 13,361 flops, fabric chain of 775) on its second run. The first
run failed with "cannot run: 'aeq'", because a run killed earlier had left a
partial top netlist in the check's cache, and ``netlist.py`` takes a cached
netlist that is newer than its database as current. That cache is a
weakness: a netlist written under a temporary name and then renamed would
avoid it. Flat timing fails (SS setup -78.5 ps, hold -32.6 ps at SS and
-35.5 ps at FF), and so does the clock-group report (TOP 69.2/68.6 ps,
transport 69.0/61.1 ps, against 45.5 ps).

Not run
-------

The ECO top's sign-off (``signoff run signoff/aeq_eco.toml --record
-j 10``) had passed every check up to power and was in DRC when this
record was written. It has no verdict, and the ``aeq_eco`` rows of
``signoff/pending`` still stand for ``top-eco-r14``. The own checks of the
ECO levels were not run.
