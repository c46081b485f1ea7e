aeq: port register clocks balanced, straight relay wires kept, hold by Vt swaps
===============================================================================

Run ``top-r14``: the post-route stages of the flow on the first detailed
route of ``top-r11`` again (tile ``tile-r6``, same machine and build
folder), with the scripts of ``b1ba461``. Commands, in a folder of its own
that holds copies of ``top-r11``'s ``route.odb`` and ``route.spef``::

    make build/aeq_r14/post_repair.odb TOP_BUILD=build/aeq_r14 TOP_THREADS=4 \
      -o build/aeq_r14/route.odb -o build/aeq_r14/route.spef
    make TOP_BUILD=build/aeq_r14 TOP_THREADS=14 -o build/aeq_r14/post_repair.odb \
      -o build/aeq_r14/route.odb -o build/aeq_r14/route.spef top-final

What changed against ``top-r12`` and ``top-r13``:

* ``post_repair.tcl`` first sets the delay chains of the port register
  clusters on the first route's parasitics (``port_clock_balance.tcl``),
  so that every port register lies within 30 ps of the mean clock arrival
  of all clk registers at SS and FF, and then repairs as before.
* ``post_route.tcl`` keeps the first-route wires of the tap relays' input
  nets that are straight (at most 1.3 times their pins' half perimeter) and
  still reach every pin, as it keeps the clock nets' wires.
* ``trim.tcl`` ends with Vt swaps for hold (``flow/common/hold_swaps.tcl``):
  each endpoint within 3 ps of hold gets one cell of its data path a Vt
  slower, where the cell's setup slack leaves 30 ps.

Port register clocks
--------------------

``post_repair.log`` (497 s at 4 threads)::

    port_clock_balance: mean of 5127 clk registers at SS 514.1 ps, a chain stage 21.3 ps
    port_clock_balance: mean of 5127 clk registers at FF 338.3 ps, a chain stage 13.6 ps
    port_clock_balance: 9 port register clusters, 2 chains changed (bound 30 ps)
      clk_leaf_buffer_48    18 registers  stages  9 -> 10  worst  32.7 ->  11.4 ps
      clk_leaf_buffer_49   100 registers  stages  4 ->  2  worst  48.9 ->  21.6 ps
    port_clock_balance: 4 nets on placement estimates, worst port register deviation after the change 22.0 ps

The first attempt edited the chains after the SPEF was read, and
``repair_design`` then stopped with EST-0104 (inconsistent parasitics
state); the stage now estimates every net from placement again and reads
the SPEF once more without the four changed nets. The repair that follows
gave the same figures as in ``top-r12`` (setup -46.6 ps at SS, hold -7.4 ps
at FF on placement estimates of the changed nets; the hold repair stops
with RSZ-0064 on the same Y tap update endpoints).

Second route
------------

107 relay input nets kept their wires; 40,875 signal nets lost theirs.
Global route 1,354 overflows, detailed route of 30 iterations, 4,523 s at
14 threads, 30.2 GB peak. Three markers were left, all on kept relay
wires: two M7 spacing faults of ``net2003`` against strap-end obstructions
(the first route of ``top-r11`` ran before those obstructions existed) and
an M6 short of ``net2064`` into ``u_tile_y0``. ``net2064`` was among the
first route's own seven markers (a short to VDD at a strap end), so its
kept wire carried the fault: ``post_route.tcl`` now routes again every
relay net that the first route's marker report names.

``route_fix.tcl`` (the route among kept wires of the two marked nets, 1,467
s, 27.7 GB) left one marker: ``net2064`` at an M7 spacing fault to VDD at
(229.73, 206.94) um, the north end of a channel strap at H1.

Of the 121 relay input nets, 2 are detoured in the final routes
(``net9433`` 282.5 um and ``net9569`` 202.5 um for about 106 um): both were
made by the repair and had no first-route wire to keep. ``top-r13`` had 9.

Trim and final
--------------

``trim.log``: 488 setup swaps, 103 slew swaps and 6 hold swaps (595 in
all); the final report (``final_report_func.txt``, ``final_report_shift.txt``)::

    func   SS  setup WNS  -38.2 ps  TNS -131.1 ps  hold WNS  20.2 ps
    func   FF  setup WNS  281.1 ps                 hold WNS   0.4 ps
    shift  SS  setup WNS  596.2 ps                 hold WNS  21.6 ps
    shift  FF  setup WNS  760.6 ps                 hold WNS   3.7 ps
    cells 42712 (5517.8 um2), SLVT 23.3%

Hold is met at every corner in both modes. The nine setup misses all lie
inside the tap update::

    u_tap_update_x.acc_q[140]   -38.20 ps     u_tap_update_y.operand_q[22]  -9.31 ps
    u_tap_update_x.acc_q[134]   -26.70 ps     u_tap_update_y.operand_q[21]  -7.04 ps
    u_tap_update_x.tap_data[9]  -18.51 ps     u_tap_update_x.tap_data[8]    -2.91 ps
    u_tap_update_y.step[5]      -14.58 ps     u_tap_update_x.tap_data[6]    -0.63 ps
    u_tap_update_x.acc_q[143]   -13.27 ps

The worst runs from ``u_tap_update_x.partial_carry_q[26]`` (a TOP cluster
clocked through 11 delay stages, 544 ps) through 24 SLVT cells, most of
them fractional (``NOR2xp33``, ``NOR3xp33``, ``OAI21xp33``), into the
accumulator, whose clock gate group is clocked 20.5 ps before the mean at
SS. No Vt swap speeds those cells further.

The trim's first hold trial, on ``top-r12``'s final database, showed that
``sta::worst_slack_scene`` reads wrongly after ``swapMaster`` on registers
(-855.0 ps at SS, where every path group's worst was -90.0 ps by
``report_checks``); ``trim.tcl`` now prints ``report_checks`` per group
and corner after the swaps, and the final report, in a session of its own,
gives the figures above.

Clock groups (own check ``check-clock-groups`` on this database, SS/FF
skew within the group): ``u_port_in`` 18.0/36.9 ps (48.4/57.4 in
``top-r12``), ``u_port_out_x`` 31.8/25.7, ``u_port_out_y`` 8.7/3.9; TOP
85.4/93.9 and transport 99.4/94.4 ps still fail. Against the mean of all
registers (513.2 ps at SS, 337.8 ps at FF) the latest port register now
stands 24.2 ps late at FF.

Wall times: post_repair 497 s (4 threads), post_route 4,523 s, route_fix
1,467 s, trim 355 s, final 88 s, final report 211 s a mode.

Sign-off
--------

``signoff run signoff/aeq.toml --record -j 6 --out build/signoff/aeq_r14``
on this database (08:37 to 11:35, beside other runs; DRC on 467 windows)::

    SIGNOFF FAIL aeq (not signed off): 23 passed; failed: drc, lvs, clocks;
      open: routing, slack, electrical

``drc``, ``lvs`` and ``clocks`` failed only on their pending rows, which
no longer had a miss under them: DRC, LVS and the port skew pass on this
database, and those rows are gone from ``signoff/pending``. Open:

* routing: one M7 spacing fault, ``net2064`` to VDD at (229.750, 206.947) um;
* slack: setup -38.2 ps at SS on 9 endpoints (TNS -0.131 ns), hold -0.66 ps
  at FF on ``scan_in[1]`` to ``u_tile_x0/scan_in[1]`` in both modes;
* electrical: 62 slew pins at SS (worst ``wire6960/A`` 1.179 ns).

Power 304.73 mW. ``runs/signoff.csv`` was renewed by ``--record``.

Runs top-r15 and top-r16: useful skew in the trim
-------------------------------------------------

Both take this run's ``post_route_fix.odb`` and ``.spef`` and run the trim,
final and reports again with ``flow/common/skew_swaps.tcl``: the delay
chain stages that clock the worst setup endpoints go one Vt slower
(capture) or faster (launch) while hold stays. ``top-r15`` (scripts of
``3acdc87`` with the first version) made 3 swaps on the chains of the X
accumulator and broadcast clock gates and stopped where two endpoints on
those chains tied: -22.7 ps (TNS -98.8 ps). ``top-r16`` (``d2e0f56``,
also taking moves that keep the worst slack and raise the total, 20 moves
at most) made 6 chain swaps::

    func   SS  setup WNS  -22.4 ps  TNS  -74.3 ps  hold WNS  16.6 ps
    func   FF  setup WNS  280.5 ps                 hold WNS   0.8 ps

``signoff run signoff/aeq.toml --only lock,slack,clocks,electrical -j 3 --out
build/signoff/aeq_r16`` on ``top-r16`` (no ``--record``): slack open with
setup -22.4 ps at SS on 9 endpoints (TNS -0.074 ns, the worst again
``partial_carry_q[26]`` to ``acc_q[140]``) and hold -0.435 ps at FF on
``scan_in[1]`` to ``u_tile_x0/scan_in[1]``; electrical open with the same
62 slew pins as ``top-r14``; clocks pass (16 items, port skew within 5% of the period at every corner). The run ends ``SIGNOFF PARTIAL aeq (not signed off)``. ``top-r15`` has no sign-off run.

The whole sign-off on ``top-r16`` (``signoff run signoff/aeq.toml --record
-j 12`` at ``d869cc0``, 5,409 s, the DRC most of it) ends ``SIGNOFF OPEN aeq
(not signed off): 26 passed; open: routing, slack, electrical``. DRC, LVS,
clocks, static drop (the same 1.954% and 2.164% as ``top-r14``), power
(304.72 mW), macros, grid, constraints and the rest pass; slack (setup
-22.4 ps at SS on 9 endpoints, TNS -0.074 ns; hold -0.435 ps at FF on
``scan_in[1]`` in both modes), electrical (62 pins at SS, 60 at TT, 58 at
FF) and routing (the M7 fault of ``net2064``) are open on their pending
rows. ``runs/signoff.csv`` holds this run for ``aeq``.

The top's kit-update ECO was started from this run's final database
(``make top-eco TOP_ECO_START=build/aeq_r14/6_final.odb``). Its swap
stage ran; its first route was killed by the kernel at 27.7 GB after 45
minutes, while the sign-off run and the trims ran beside it, and it has
not run again.
