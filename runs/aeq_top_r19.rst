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

The ECO top's sign-off (``signoff run signoff/aeq_eco.toml --record
-j 12`` on ``top-eco-r19``, at ``c7dc61a``, 53 minutes) ended::

    SIGNOFF FAIL aeq_eco (not signed off): 25 passed; failed: constrained; open: ir, slack, electrical, goals

* constrained: the shift mode's cut launches of ``scan_en``, as at the
  frozen top; ``signoff/pending`` had no ``aeq_eco`` row for it, so the
  check failed rather than stood open.
* slack: -23.1 ps at ``u_xport_win_y3/q[93]``, 1 of 13,801 endpoints;
  hold passes.
* electrical: 40 pins over the slew limit at SS in shift, worst 1.154 ns.
* ir: 2.306% on VDD and 2.553% on VSS against 2.25%.
* goals: 8,129 cells added, against the ECO goal of at most 8,000.
* passed: DRC, LVS, routing, frozen (ports, pins, outline), macros, power
  357.3 mW, clocks, crossings, equivalence, gate-level simulation and
  levels.

That ECO top was made from ``top-r19`` before its skew stage (below), and
it was replaced by ``top-eco-r19s``.

Skew stage: run top-r19s
------------------------

The trim's useful skew (``flow/common/skew_swaps.tcl``) tries one delay
chain stage at a time for the five worst endpoints and keeps a swap only if
the worst slack rises. On ``top-r19`` it stopped after five moves at
-48.8 ps: the move that helps ``operand_q`` (chain 36) delays the launch of
the accumulators' paths out of the same chain. ``c27f6df`` adds a stage
after the trim (``flow/aeq/skew.tcl``, ``flow/common/skew_stage.tcl``,
``flow/common/skew_plan.tcl``) that plans every chain at once:

* It reads every setup path within 150 ps at SS and every hold path within
  100 ps at SS, TT and FF (16 an endpoint), and reduces each to its
  launching and capturing delay chain. Ports, tiles, port registers, hclk
  and ``set_max_delay`` paths are fixed. 36 chains may move and 17 are
  fixed.
* A shift d of a chain's clock (ps at SS) gives a path a -> b setup slack
  s + d_b - d_a less the OCV derate's 0.05 (d_a + d_b), and hold slack
  h - r (d_b - d_a) less r times 0.05 (d_a + d_b). r, the share of a SS
  shift seen at the corner, is measured on one chain: 0.284 at FF and 0.557
  at TT (a stage takes 20.9, 24.5 and 31.9 ps at SS as SLVT, LVT and RVT,
  and 13.4, 14.2 and 16.5 ps at FF). The best worst setup slack is found
  by bisection over these difference constraints with a Bellman-Ford test,
  the derate term from the last of four rounds; the shifts are then moved
  towards 0 one chain at a time as far as the constraints allow.
* Scan paths into SI keep 2 ps of hold, since no data cell stands on
  them; other hold paths may be planned down to -4 ps, for the trim's hold
  swaps to mend.
* Each chain's stages get the nearest mix of Vt flavours, and one stage
  more moves one step until a flop of the chain is within 2 ps of the
  plan. A second plan on the shifted clocks follows, then the hold swaps
  and the trim's one-move search.

``make top-final`` ran the stage and the final stage on ``top-r19``'s
trimmed database (316 s and 72 s). Its log::

    skew_plan: round 4, best worst setup slack -31.5 ps, planned at -32.0 ps
    skew_plan: bound at -31.3 ps by d_c36 - d_c9 <= -18.1 (max,SS,c36,c9: u_tap_update_y.partial_carry_i[14]$_DFF_P_/QN -> u_tap_update_y.acc_i[138]$_SDFF_PP0_/D)
    skew_plan: bound at -31.3 ps by d_c9 - d_c8 <= -15.2 (min,TT,c8,c9: u_tap_update_y.tap_data[87]$_SDFF_PP0_/QN -> u_tap_update_y.acc_i[69]$_SDFF_PP0_/SI)
    skew_plan: bound at -31.3 ps by d_c8 - d_c33 <= 13.1 (min,SS,c33,c8: u_tap_update_y.in_word[0][22]$_DFF_P_/QN -> u_tap_update_y.tap_data[58]$_SDFF_PP0_/SI)
    skew_plan: bound at -31.3 ps by d_c33 - d_c36 <= 19.8 (max,SS,c36,c33: u_tap_update_y.multiplier_q[3]$_DFF_P_/QN -> u_tap_update_y.partial_carry_q[33]$_DFF_P_/D)
    skew: plan 1, 36 Vt swaps on delay chain stages
    skew_plan: round 4, best worst setup slack -34.1 ps, planned at -34.6 ps
    skew: planned shifts made, setup WNS -36.0 ps (u_tap_update_x.acc_q[87]$_SDFF_PP0_ to u_tap_update_x.tap_data[74]$_SDFF_PP0_), TNS -3177.8 ps, hold WNS -5.6 ps
    skew: 32 Vt swaps for hold
    skew_vt_swaps: start, setup WNS -37.1 ps, TNS -3202.7 ps, hold WNS 3.2 ps
    skew: 75 Vt swaps

The plan is bound by a loop of four chains of the Y tap update: two
setup paths of the accumulators' carry chains and two scan paths into SI.
The second plan read -36.2 ps where the first had planned -32.0 ps: the
first plan's paths per endpoint miss some pairs, and the shifts came within
2 ps of the plan. The largest shifts are +52 ps (chain 8, the Y broadcast
group) and +50 ps (chain 10, the X broadcast group).

The final reports::

    func   SS  setup WNS    -34.8 ps  TNS    -2658.6 ps  hold WNS      4.5 ps
    func   FF  setup WNS    155.8 ps  TNS        0.0 ps  hold WNS      3.2 ps
    shift  SS  setup WNS     11.6 ps  TNS        0.0 ps  hold WNS      4.5 ps
    shift  FF  setup WNS    474.2 ps  TNS        0.0 ps  hold WNS      3.2 ps
    cells 42711 (5532.6 um2), SLVT 26.9%, physical cells 1203119

Port budgets count from the register nearest the mean clock arrival, so
the shifts move them too, by the shifted chains' share of the mean (about
2 ps at SS by their sink counts); the plan holds ports fixed and does not
count this.

Sign-off of top-r19s
--------------------

``signoff run signoff/aeq.toml --record -j 4`` on ``top-r19s`` (at
``c27f6df``, 2 h 14 min beside the ECO's routes, DRC 7,958 s of it) ends::

    SIGNOFF OPEN aeq (not signed off): 26 passed; open: slack, electrical, constrained

* slack: setup -34.8 ps at SS, ``u_tap_update_y.acc_q[37]`` to
  ``tap_data[34]``, 185 of 13,801 endpoints (TNS -2.66 ns); hold passes in
  both modes (+3.2 ps).
* electrical: 61 pins over the slew limit at SS, worst 1.377 ns at
  ``u_xport_win_y1/q[14]``, as before the stage.
* constrained: the shift mode's cut launches of ``scan_en``.
* passed: levels (the tiles' runs repeated after the RTL change), DRC,
  LVS, routing, IR (1.95% VDD, 2.16% VSS), power 304.8 mW, clocks and port
  skew, crossings, equivalence, gate-level simulation, bench, coverage,
  mutants and goals.

The first try of the ECO's first route beside this run was killed by the
kernel for want of memory (27.4 GB route, an 11.5 GB session of the
sign-off run and the rest): the sign-off processes were then marked as
the first to go, and the route was run again.

Own checks on top-r19s: ``make check-clock-groups`` fails (TOP 70.1/64.2
ps, transport 66.5/59.1 ps at SS/FF, against 45.5 ps; the Y broadcast gate
group sits 58.5 ps after the mean at SS, as the skew stage placed it), and
``make check-metrics`` passes (SLVT 27.0% of the top's 42,711 cells).

Kit-update ECO of top-r19s: run top-eco-r19s
--------------------------------------------

``make top-eco`` on ``top-r19s`` at ``c27f6df`` (into a folder of its own,
now ``build/aeq_eco_r19s``): swap, first route and repair at 12 threads,
the rest at 10. The swap's hold repair stopped early (RSZ-0064, 244 hold
buffers, where ``top-eco-r19``'s inserted 2,099)::

    swapped        SS  setup WNS   -128.1 ps   hold WNS   -119.8 ps
    swapped        FF  setup WNS    283.4 ps   hold WNS   -126.5 ps
    repaired       SS  setup WNS      0.0 ps   hold WNS      8.4 ps
    repaired       FF  setup WNS    298.4 ps   hold WNS    -25.0 ps
    cells added by repair, padded in legalization: 4407
    nets to route again: 34173 of 49269

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - first route (first try)
     - killed by the kernel for want of memory after 1,591 s, beside the
       frozen top's sign-off run
     -
   * - first route
     - 0 markers; 35.8 GB at 12 threads
     - 3,008 s
   * - repair on its parasitics
     - routed SS -567.0 ps (TNS -22.2 ns), FF setup -66.0 ps, FF hold
       -11.7 ps; repaired SS +15.0 ps, FF hold +6.3 ps by the estimate;
       1,617 nets changed
     - 168 s
   * - second route (10 threads)
     - 0 markers; 32.1 GB
     - 2,990 s
   * - trim
     - routed SS -297.1 ps (TNS -0.71 ns), FF setup -111.9 ps; trimmed
       SS -273.2 ps, FF -105.2 ps
     - 568 s
   * - skew stage
     - no chain shift helps: the worst path, ``u_xport_tap_x/q[20]`` to
       ``u_tile_x0/tap_data[19]``, ends in a tile, whose clock is fixed
     - 325 s

The X tap net into ``u_tile_x0/tap_data[19]`` was routed round a tile (the
X taps have no relays, so none of its first-route wire was kept), as
``top-eco-r14``'s net into ``tap_data[100]`` was. A route that misses
setup at the fast corner is not worth a sign-off run, so this top was not
signed off and is not the ECO top; it stays in ``build/aeq_eco_r19s``.

The ECO top: run top-eco-r19b
-----------------------------

``top-eco-r19``'s trimmed database (the ECO of ``top-r19`` before its skew
stage) taken through the skew stage (``eco/skew.tcl``) and the final
stage, by ``make top-eco`` at ``c27f6df`` with the ECO's earlier stages
held (``-o``). The plan is bound at +15.4 ps, then +13.9 ps on the shifted
clocks, by paths of the X tap update's step registers; 19 stage swaps, 23
hold swaps::

    skew_plan: round 4, best worst setup slack 15.1 ps, planned at 14.6 ps
    skew: planned shifts made, setup WNS 5.3 ps (in_data[24] to u_port_in/q[25]$_DFF_P_), TNS 0.0 ps, hold WNS -5.1 ps
    skew: 23 Vt swaps for hold
    skew_vt_swaps: start, setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 2.1 ps
    skew: 42 Vt swaps

``make top-eco-report top-eco-check``::

    func           SS  setup WNS     -7.8 ps  TNS      -21.2 ps
    func           SS  hold  WNS      3.8 ps  TNS        0.0 ps
    func           FF  setup WNS    221.8 ps  TNS        0.0 ps
    func           FF  hold  WNS      2.1 ps  TNS        0.0 ps
    shift          SS  setup WNS     32.4 ps  TNS        0.0 ps
    shift          FF  hold  WNS      2.1 ps  TNS        0.0 ps
    cells       49061, 6460.9 um2
    utilization 59.6 %
    SLVT        12460 cells, 25.4 %
    banned      0 cells
    instances: 49808 frozen, 49069 final; 8129 added, 8868 removed, 18611 resized
    ECO check: pass

The misses left are the sample inputs' port paths (``in_data`` to
``u_port_in``, -7.8 ps on 5 endpoints). Port budgets count from the
register nearest the mean clock arrival, and the shifts moved that mean
later; the plan holds ports fixed, so it planned these paths at +5.3 ps
with the reference register chosen before the shifts. The check compares
against ``top-r19s``, the frozen top as it now stands, and counts the
frozen top's 75 skew-stage swaps among the resized cells.

This ECO top was made from ``top-r19`` as it stood before the frozen top's
skew stage: the two differ in the Vt of those 75 cells and in nothing
else. ``make top-eco`` on the current tree makes the ECO of ``top-r19s``
(``top-eco-r19s`` above). The steps that made ``top-eco-r19b`` are
``make top-final TOP_FINAL_INPUT=trim`` (the frozen top without its skew
stage), ``make top-eco``, then ``touch build/aeq/skew.odb`` and ``make
top-final`` for the frozen top with its skew stage; the routes were not
repeated to see whether they come out the same.

Sign-off of top-eco-r19b
------------------------

``signoff run signoff/aeq_eco.toml --record -j 12`` on ``top-eco-r19b``
(at ``3d34413``, with the ``aeq_eco:constrained:crossings/shift`` row added
to ``signoff/pending``; 62 minutes beside the own checks) ends::

    SIGNOFF OPEN aeq_eco (not signed off): 25 passed; open: ir, slack, electrical, constrained, goals

* slack: setup -5.2 ps at SS, ``in_data[24]`` to ``u_port_in/q[25]``, 3 of
  13,801 endpoints (TNS -0.010 ns); hold passes (+2.1 ps).
* electrical: 40 pins over the slew limit at SS (39 at TT and FF), worst
  1.154 ns at ``u_xport_win_y3/q[93]``.
* ir: 2.306% on VDD and 2.553% on VSS, against 2.25%.
* constrained: the shift mode's cut launches of ``scan_en``.
* goals: 8,129 cells added, against the ECO goal of at most 8,000.
* passed: DRC, LVS, routing, frozen (ports, pins, pin order, outline
  against ``top-r19s``), macros, power 357.3 mW, clocks and port skew,
  crossings, equivalence, gate-level simulation, bench, coverage, mutants
  and levels.

``make own-checks-eco CHECK_THREADS=2`` on ``tile-eco-r7`` and
``top-eco-r19b``: scan shift (tile chains of 1,510, top chains of 13,360
and 13,361, fabric chain of 775) and the four-state reset simulation pass.
Flat timing fails (SS setup -102.2 ps, hold -48.7 ps at SS and -47.6 ps
at FF), the clock-group report fails (TOP 111.4/85.5 ps, transport
128.7/87.2 ps at SS/FF), and the metrics fail on the ECO tile's
utilization (65.4% against 54%); the SLVT shares (top 25.4%) and the
channels pass.

Own checks on ``top-r19s`` (``make check-reset-x check-scan-shift
check-flat-timing``, after the sign-off run): the four-state reset
simulation and scan shift pass; flat timing fails (SS setup -80.1 ps, hold
-33.2 ps at SS and -35.8 ps at FF; -78.5, -32.6 and -35.5 ps before the
skew stage).
