aeq: the closure ECO by sizing, and the port budgets in the skew stage
=====================================================================

Runs ``top-r20``, ``top-eco-r20`` and ``top-eco-r21``, with the scripts of ``2eee70f``
and the RTL of ``f058798``, on ``tile-r7`` and ``tile-eco-r7``. None
changes the RTL or the floorplan; ``top-r20`` keeps ``top-r19``'s routes
but for the nets of its closure.

What held ``top-r19s`` at -34.8 ps
----------------------------------

A session on ``top-r19s``'s skew database (SS, TT and FF, the trim's
parasitics) listed the 185 setup endpoints below 0 ps and the cells on
their paths:

* 44 of the paths ran through a hold buffer ``HB4xp67`` at RVT (about
  100 ps at SS) that the skew stage had made unnecessary: the one on
  ``u_tap_update_y.acc_q[37]`` had 58 ps of hold slack at FF. The trim
  had run before the skew stage and had not seen these paths as critical.
* The others were SLVT cells all through: fractional drives
  (``NOR2xp33``, ``NAND2xp5``, ``XNOR2xp5``) in the accumulators' carry
  chains and in the step register's update.
* The skew plan was bound by loops of delay chains: with the scan paths'
  hold floor lowered from 2 ps to -30 ps it reached only -30.1 ps, bound
  then by the two chains of the X step register (a setup path
  ``step[5]`` to ``step[9]`` against a hold path ``step[14]`` to
  ``step[15]``).
* A Vt repair after the skew stage (``trim.tcl`` on the skew database,
  SLVT cap 27.5%) left the worst slack at -35.1 ps; a pass that swaps the
  cells of the missing paths a Vt faster where hold has room reached
  -33.8 ps, and plans of the skew stage between such passes -32.9 ps.
* ``repair_timing -setup -sequence sizeup,vt_swap`` in the same session,
  on the kept parasitics, stood at -7.9 ps in its own report (which
  counts against its 10 ps margin) after some 450 moves, from -32.9 ps
  at its start; it was stopped after 640 moves.

So the misses needed sizing, and sizing needs new wires for the resized
cells' nets.

Flow changes
------------

* Closure ECO as sizing alone (``2eee70f``). ``TOP_CLOSE`` now defaults to
  1 with ``TOP_CLOSE_SLEW=0``: no nets are listed for repeaters, and
  neither the detour repeaters nor ``repair_design`` run (an empty list
  had let ``insert_detour_repeaters`` take every detoured net, which the
  first try of this run did: 217 repeaters on 140 nets; it was stopped).
  ``close.tcl`` sizes up and swaps Vt on the trimmed top's extracted
  parasitics (setup margin 10 ps, at most 500 moves) and adds hold buffers
  below 4 ps; the changed cells alone are legalized, and their nets lose
  their wires; ``route_fix.tcl`` routes them among the kept wires, and the
  Vt trim runs again on the new parasitics. ``route_fix.tcl`` writes an
  empty marker report when it has nothing to route, which the closure's
  route reads as the last route's markers.
* Skew stage (``19bf6b9``). After its plans, the stage reads the SDC and
  the SPEF again, because the port budgets count from the mean clock
  arrival at the registers, which the shifts move. Then a new pass
  (``flow/common/setup_swaps.tcl``) swaps one cell of each path that still
  misses setup a Vt faster where the hold slack through it is at least
  12 ps, undoes the swaps under any endpoint that falls below 2 ps of hold,
  and holds SLVT to 27.5%. Then the hold swaps and the one-move search run
  as before.

Run top-r20
-----------

``make TOP_BUILD=build/aeq_r20 TOP_THREADS=12 top-final`` in a copy of
``top-r19s``'s build folder, with ``-o`` on the tile and on ``trim.odb``,
``post_route_fix.odb`` and ``post_route_fix.spef``, so that the closure
starts from ``top-r19``'s trimmed database and second route:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - ``close``
     - 5.3 min, 3.8 GB
     - 983 cells resized (506 up, 477 Vt), 4 hold buffers; SS -50.5 to
       -10.7 ps on the old parasitics, hold +4.2 ps at FF; 876 cells
       changed or added, 1,151 nets lose their wires
   * - ``close_fix``
     - 47 min, 29.6 GB
     - 2,210 nets without wires routed among the kept wires: 4,466
       markers after the first pass, then 26, 3, 3 and 0
   * - ``close_trim``
     - 2.3 min
     - extracted: SS -12.4 ps, hold +3.1 ps at FF; Vt swaps to -0.6 ps;
       the SLVT cap then took 505 cells back to LVT (28.2% to 27.0%)
   * - ``skew``
     - 3.1 min
     - plans bound at -3.8 ps by the X step register's two chains (setup
       ``step[6]`` to ``step[13]`` at SS, hold ``step[14]`` to
       ``step[15]`` at TT); 3 chain swaps, 3 setup swaps, 6 in all
   * - ``final``, reports, GDS
     - 3.2 min
     -

Its final report (``build/aeq_r20/final_report_func.txt``)::

    func   SS  setup WNS     -5.0 ps  TNS      -20.0 ps  hold WNS     12.2 ps  TNS        0.0 ps
    func   FF  setup WNS    234.2 ps  TNS        0.0 ps  hold WNS      3.1 ps  TNS        0.0 ps
    cells 42715 (5545.1 um2), SLVT 27.0%, physical cells 1202695

The worst paths are the X tap update's step register update
(``u_tap_update_x.step[6]`` to ``step[13]``), all SLVT cells.

Run top-eco-r20
---------------

``make TOP_ECO_BUILD=build/aeq_eco_r20 ECO_THREADS=3 top-eco`` in a copy
of ``top-eco-r19b``'s build folder, with ``-o`` on its ``trim.odb``,
``post_route.odb`` and ``post_route.spef`` and on both levels' frozen and
tile ECO files: ``top-eco-r19``'s trimmed database through the skew stage
of ``19bf6b9`` and the final stage. The plans (42 chain swaps in
``top-eco-r19b``, 19 here) left the sample-input port paths at +5.3 ps;
with the constraints read again they read -7.8 ps, and 6 setup swaps took
them to +0.9 ps; 23 hold swaps. ``make top-eco-report top-eco-check``::

    func           SS  setup WNS      0.9 ps  TNS        0.0 ps
    func           SS  hold  WNS      3.8 ps  TNS        0.0 ps
    func           FF  setup WNS    221.8 ps  TNS        0.0 ps
    func           FF  hold  WNS      2.1 ps  TNS        0.0 ps
    cells       49061, 6460.9 um2
    SLVT        12460 cells, 25.4 %
    instances: 49808 frozen, 49069 final; 8129 added, 8868 removed, 18611 resized
    ECO check: pass

The check compares against ``top-r19s``. This ECO top, like
``top-eco-r19b``, is the kit-update ECO of ``top-r19``'s database before
its skew stage; it does not hold ``top-r20``'s closure (the 983 resized
cells, the 4 hold buffers and the new wires of their nets).

Sign-off of top-r20
------------------

``signoff run signoff/aeq.toml --record -j 12`` on ``top-r20`` (moved to
``build/aeq``, ``top-r19s`` to ``build/aeq_r19s``; scripts of ``2eee70f``
with the pending rows of ``a54d0c1``; 42 minutes, after the ECO sign-off
below) ends::

    SIGNOFF OPEN aeq (not signed off): 26 passed; open: slack, electrical, constrained

* slack: setup -4.973 ps at SS, ``u_tap_update_x.step[6]`` to
  ``u_tap_update_x.step[13]``, 7 of 13,801 endpoints (TNS -0.020 ns); hold
  passes (+3.105 ps).
* electrical: 58 pins over the slew limit at SS (54 at TT, 52 at FF),
  worst 1.375 ns at ``u_xport_win_y1/q[14]``; ``top-r19s`` had 61.
* constrained: the shift mode's cut launches of ``scan_en``.
* passed: DRC, LVS, routing, IR (1.95% VDD, 2.16% VSS), power 304.83 mW,
  clocks and port skew, crossings, equivalence, gate-level simulation,
  bench, coverage, mutants, levels and goals.

Sign-off of top-eco-r20
-----------------------

``signoff run signoff/aeq_eco.toml --record -j 6`` on ``top-eco-r20``
(scripts of ``2eee70f``, ``build/aeq`` still ``top-r19s``; 76 minutes
beside the own checks; a first try at ``-j 2`` beside ``top-r20``'s route
was stopped when memory ran out) ends::

    SIGNOFF OPEN aeq_eco (not signed off): 26 passed; open: ir, electrical, constrained, goals

* slack passes: setup +3.5 ps at SS, hold +2.1 ps (``setup_slack_ns``
  0.003476, ``hold_slack_ns`` 0.002085). The ``aeq_eco:slack`` row was
  taken out of ``signoff/pending`` before the run.
* electrical: the same 40 pins over the slew limit at SS as
  ``top-eco-r19b`` (39 at TT and FF), worst 1.154 ns at
  ``u_xport_win_y3/q[93]``; no wire changed.
* ir: 2.306% on VDD and 2.553% on VSS, against 2.25%.
* constrained: the shift mode's cut launches of ``scan_en``.
* goals: 8,129 cells added, against the ECO goal of at most 8,000.
* passed: DRC, LVS, routing, frozen (against ``top-r19s``), macros, power
  357.27 mW, clocks and port skew, crossings, equivalence, gate-level
  simulation, bench, coverage, mutants and levels.

Own checks
----------

``make own-checks CHECKS_BUILD=build/checks_r20 CHECK_TOP_DB=build/aeq_r20/6_final.odb
CHECK_TOP_SPEF=build/aeq_r20/6_final.spef CHECK_CHAIN_MAP=build/aeq_r20/scan_chains.txt
CHECK_THREADS=2`` on ``tile-r7`` and ``top-r20``:

* scan shift passes (top chains of 13,360 and 13,361 flops, fabric chain
  of 775, tile chains of 1,510);
* the four-state reset simulation passes on the RTL and the top netlist;
* metrics pass: SLVT 27.0% of the top's 42,715 cells, 0.5% of the tile,
  2.3% of the block; the tap update loop 9 cycles;
* flat timing fails: func SS setup -78.4 ps, hold -32.8 ps at SS and
  -35.4 ps at FF, in both modes (``top-r19s``: -80.1, -33.2, -35.8 ps);
* the clock-group report fails: TOP 68.8/68.4 ps and transport
  68.7/60.9 ps at SS/FF, against 45.5 ps.

The ECO levels (``make check-reset-x check-scan-shift`` with the
variables that ``make own-checks-eco`` sets) on ``tile-eco-r7`` and
``top-eco-r20``: scan shift and the four-state reset simulation pass.
``make check-flat-timing check-metrics check-clock-groups`` with the same
variables: flat timing fails (func SS setup -93.5 ps, hold -48.7 ps at SS
and -47.6 ps at FF; ``top-eco-r19b``: -102.2, -48.7 and -47.6 ps), the
metrics fail on the ECO tile's utilization (65.4% against 54%, row
``eco_utilization``), and the clock-group report fails (TOP 111.4/85.5 ps,
transport 128.7/87.2 ps at SS/FF, the figures of ``top-eco-r19b``).

Run top-eco-r21: the kit-update ECO of top-r20
----------------------------------------------

``make TOP_ECO_BUILD=build/aeq_eco_r21 top-eco`` at ``a54d0c1`` (the ECO
stages of ``2eee70f``) on ``top-r20`` in ``build/aeq``, with ``-o`` on both
levels' frozen and tile ECO files and the updated kit; the swap at 3
threads beside ``top-r20``'s sign-off, the rest at 12 once it had ended:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - swap
     - 8.5 min, 2.6 GB
     - SS -146.1 ps after the swap, 0.0 ps after its repair; 2,396 hold
       buffers
   * - route
     - 36 min, 33.3 GB
     - 9,476 markers after the first iteration, 0 at the end
   * - repair
     - 3.3 min
     - routed SS -386.1 ps and FF -61.9 ps, repaired +15.1 ps
   * - second route
     - 34 min, 33.9 GB
     - 8,699 markers after the first iteration, 0 at the end
   * - trim, skew, final, GDS
     - 4.5 min
     - trim: SS -1.6 ps; skew stage: the port paths at +7.7 ps after the
       plans and -4.6 ps with the constraints read again, 9 setup swaps to
       +0.2 ps; 37 swaps in all

``make top-eco-report top-eco-check`` (against ``top-r20``)::

    func           SS  setup WNS      0.2 ps  TNS        0.0 ps
    func           SS  hold  WNS      2.5 ps  TNS        0.0 ps
    func           FF  setup WNS    213.2 ps  TNS        0.0 ps
    func           FF  hold  WNS      3.3 ps  TNS        0.0 ps
    cells       49030, 6460.7 um2
    SLVT        12298 cells, 25.1 %
    banned      0 cells
    instances: 49812 frozen, 49038 final; 8095 added, 8869 removed, 18247 resized
    ECO check: pass

``signoff run signoff/aeq_eco.toml --record -j 13`` on ``top-eco-r21``
(on the tree of ``d9bcf91``; 42 minutes, beside the own checks) ends::

    SIGNOFF OPEN aeq_eco (not signed off): 26 passed; open: ir, electrical, constrained, goals

* slack passes: setup +5.0 ps at SS, hold +2.5 ps (``setup_slack_ns``
  0.005021, ``hold_slack_ns`` 0.00249).
* electrical: 61 pins over the slew limit at SS (59 at TT and FF), worst
  1.034 ns at ``wire3295/A``.
* ir: 2.306% on VDD and 2.553% on VSS, against 2.25%.
* constrained: the shift mode's cut launches of ``scan_en``.
* goals: 8,095 cells added, against the ECO goal of at most 8,000.
* passed: DRC, LVS, routing, frozen (against ``top-r20``), macros, power
  357.27 mW, clocks and port skew, crossings, equivalence, gate-level
  simulation, bench, coverage, mutants and levels.

Own checks of the ECO levels on ``top-eco-r21`` (``make check-reset-x
check-scan-shift check-metrics`` with the variables of ``make
own-checks-eco``): scan shift and the four-state reset simulation pass;
the metrics fail on the ECO tile's utilization alone (65.4%; SLVT 25.1% of
the top's 49,030 cells). Flat timing and the clock-group report were not
run on it.

The build folders were renamed before the sign-off: ``build/aeq_eco`` holds
``top-eco-r21`` and ``build/aeq_eco_r20`` holds ``top-eco-r20``.
