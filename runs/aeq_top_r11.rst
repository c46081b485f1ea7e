aeq: the relay placement, routed and taken to sign-off from its first route
============================================================================

Run ``top-r11``: the whole design rebuilt from an empty build folder on a
replaced machine, at the commit of this record's first version. The tile
(``make NUM_CORES=8 tile-final tile-final-report``) equals ``tile-r3`` to
``tile-r5`` in every reported figure (SS setup +5.0 ps, FF hold +11.8 ps,
72,140 cells, 54.2%, 0 router markers), in 75 minutes. The top: ``make
top-views``, ``make build/aeq/grt.odb`` (8 threads), then ``make
TOP_THREADS=14 build/aeq/route.odb`` and ``make TOP_TRIM_INPUT=route
top-final``.

This machine is about 2.5 times slower than the one of ``tile-r5`` and
``top-r10`` (tile global placement 437 s against 142 s, top placement 868 s
against 354 s), like the machines of ``top-r9`` and before. At that speed the
post-route stages of ``top-r9`` (a repair, a second route of the whole die,
a sizing and a route among kept wires: over four hours there) do not fit
in one session with the sign-off. This run therefore takes the trim (Vt
swaps alone) and the final stage straight from the first detailed route
(``TOP_TRIM_INPUT=route``), so that one routed top reaches sign-off's DRC,
LVS and every other check in one session. Hold repair on extracted
parasitics is left out; its misses stand as they are.

Global route
------------

The run repeats ``top-r10`` and its trial ``relay5`` exactly
(``build/aeq/logs/cts.log``, ``grt.log``): 121 Y tap relays,
after the tree -104.5 ps (SS setup) and -89.8 ps (FF hold), after the
tree's repair -39.8 ps and +21.8 / +9.5 ps, and at global route::

    Total wire overflow:   681     (Nets with overflow: 3218)
    global route SS: setup WNS -117.6 TNS -24922.4, hold WNS 9.2 TNS 0.0
    global route FF: setup WNS 115.6 TNS 0.0, hold WNS -21.4 TNS -1440.5

Wall times on 8 threads: views 50 to 56 s a corner, synthesis 72 s,
floorplan 24 s, grid 284 s, placement 868 s, repair 78 s, scan 80 s, track
budget 43 s, tree 361 s, global route 141 s.

Detailed route
--------------

14 threads. Iteration 0 took 14 minutes and left 8,071 violations at
23 GB (as in ``top-r10`` at 8 threads on the faster machine).
The route ended after its 30 iterations in 4,080 s at a peak of 28.0 GB,
with 7 markers (``build/aeq/route_drc.rpt``): six M7 shorts and one M7
spacing fault between signal wires and VDD, all at y = 206.94 um, the north
end of the channel straps at H1, where ``top-r6`` and ``top-r9`` had theirs.

Trim and final database
-----------------------

On the first route's extracted parasitics (``trim.log``)::

    routed SS: setup WNS -168.8 TNS -7133.8, hold WNS 7.3 TNS 0.0
    routed FF: setup WNS 47.1 TNS 0.0, hold WNS -27.0 TNS -2919.9
    trimmed SS: setup WNS -163.7 TNS -195.5, hold WNS -8.1 TNS -8.1
    trimmed FF: setup WNS 48.3 TNS 0.0, hold WNS -28.5 TNS -2929.6

1,087 Vt swaps, 81 of them for slew. The estimate now sets the cells to the
swaps that are applied (``37dd2f6``), and the final database reads the
same (``final_report_func.txt``, ``final_report_shift.txt``)::

    func   SS  setup WNS -163.7 ps  TNS  -195.5 ps  hold WNS  -8.1 ps  TNS     -8.1 ps
    func   FF  setup WNS   48.3 ps  TNS     0.0 ps  hold WNS -28.5 ps  TNS  -2618.0 ps
    shift  SS  setup WNS  595.3 ps  TNS     0.0 ps  hold WNS  -8.1 ps  TNS     -8.1 ps
    shift  FF  setup WNS  760.6 ps  TNS     0.0 ps  hold WNS -28.5 ps  TNS  -1941.1 ps
    cells 41932 (5429.5 um2), SLVT 21.1%, physical cells 1206548

Three setup endpoints miss at SS. The worst is one net
(``make top-routed-timing`` on ``6_final``)::

    u_xport_tap_x/q[99]/QN -> u_xport_tap_x/_145_ (INVx5) -> wire2730 (BUFx6f)
    wire2730/Y: 119.2 fF, 2,084 ps of slew at u_tile_x0/tap_data[98], 696.7 ps of wire
    slack -163.7 ps

the others are ``u_tile_y0/tap_data[108]`` (-29.0 ps) and
``u_tap_update_x.acc_q[140]`` (-2.8 ps). The hold misses at FF are the sample
input registers ``u_port_in/q[*]`` from ``in_data`` (-28.5 ps in the final
report, 216 endpoints in sign-off), which the first route's parasitics
leave uncovered, and one endpoint inside the Y tap update at SS (-8.1 ps,
made by the trim's Vt swaps).

Wall times: route 4,080 s (14 threads), extraction 56 s, trim 547 s, final
82 s, GDS 47 s.

Sign-off
--------

``signoff run signoff/aeq.toml --record -j 6`` on this database, started at
20:15. Checks that ended before this record's commit::

    PASS  lock size design structure bench equiv coverage crossings gatesim rtl
          mutants placement grid power corners macros exceptions constrained
          sdc ir
    FAIL  lvs          shorts: VDD to net1478 to net2064 to net6043 (the M7 markers)
    FAIL  parasitics   nothing fails under the pending row aeq:parasitics: remove the row
    OPEN  electrical   44 pins over the slew limit at SS (worst 1.18 ns at y_tap_relay_12/A)
    OPEN  slack        setup -163.7 ps at SS (3 endpoints), hold -28.5 ps at FF (216 endpoints)
    OPEN  clocks       port skew 48.75 ps at FF (100 of 421 port registers); met at SS and TT
    OPEN  routing      6 M7 shorts and 1 M7 spacing fault to VDD at y = 206.94 um

The static drop reads 1.75% on VDD and 1.92% on VSS (2.25% allowed), with
the top's own 24.8 mW (see below: the tiles' power is not in it). The five open clock nets of ``top-r9`` are gone: this run
has no repair between its routes, so no clock pin moved, and ``parasitics``
passes; its pending row is removed. The worst slew pins are now the inputs
of the Y tap relays (1.18 ns and 1.04 ns), on the long runs from the Y tap
register to the relays.

DRC ran on 467 of the die's 2,332 windows, 6 at a time, in 8,997 s, and
fails on one rule: 10 markers of M7.AUX.3 ('M7 may not bend') at
y = 206.94 um, the places of the router's markers (the other items pass).
The run ends::

    SIGNOFF FAIL aeq (not signed off): 21 passed; failed: drc, lvs, parasitics,
    levels; open: routing, slack, clocks, electrical

``levels`` fails because no sign-off run of the tile had judged its GDS in
this build folder (the tile's sign-off was left out this session, since
``tile-r5``'s stands for the same database). For the same reason the power
and the drop above count the top's own cells only: with the tile's run in
place, the top counts each tile at its own run's power (304.3 mW for the
whole block in ``top-r9``), so the 1.75% and 1.92% understate the drop and
are not a figure of the whole block. ``runs/signoff.csv`` was renewed by
``--record`` from this run, and its ``power_mw`` (24.8) is the top's own.

Own checks
----------

``make own-checks`` on ``tile-r6`` (this session's tile) and this top:
scan shift passes (tile 4 x 1,510 flops, top chains of 13,359 to 13,360 and
771), the four-state reset simulation passes on the RTL and the top's
netlist, and flat timing fails::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)  into tiles setup/hold
    func   SS         -748.7    -1538.3      -51.8    -2077.1      -748.7      -11.3
    func   FF         -311.8     -384.0      -48.5    -4853.7      -311.8      -32.2
    shift  SS          595.3        0.0      -53.3    -2256.1      7573.8      -11.3
    shift  FF          760.6        0.0      -50.5    -4899.8      7746.7      -32.2

The setup miss into the tiles is the same detoured tap net, whose 2.1 ns of
slew the tile's netlist reads at its pin (the top's view of the tile reads
-163.7 ps).

Repair on the first route
-------------------------

``flow/aeq/top.mk`` now takes the post-route sizing and hold repair
(``post_eco.tcl``) from a chosen stage (``TOP_POST_ECO_INPUT``), and
``post_eco.tcl`` repairs slew and load first (``repair_design``), since the
worst net needs a buffer. ``make TOP_THREADS=4 TOP_POST_ECO_INPUT=route
build/aeq/post_eco.odb`` on this run's first route (beside the sign-off)
estimates::

    routed SS:   setup WNS -168.8 TNS -7133.8, hold WNS 7.3 TNS 0.0
    repaired SS: setup WNS 2.9 TNS 0.0, hold WNS 17.2 TNS 0.0
    repaired FF: setup WNS 299.2 TNS 0.0, hold WNS -7.4 TNS -10.9

with 300 buffers for slew in 298 nets, 1,009 cells resized (741 Vt
swaps), 7 hold buffers (the hold repair's 1% buffer limit stopped it), and
1,640 cells changed or added, so 3,766 nets lose their wires. These are
estimates on placement parasitics for the changed nets. The route among
kept wires (``route_fix.tcl``) was started on it at 21:41 (6 threads,
beside the sign-off's DRC) and had not ended at this record's commit.

The clock groups fail (``build/checks/clock-groups.txt``): ``u_port_in``
46.9 ps at SS and 57.0 ps at FF, TOP 86.3 and 94.6 ps, transport 94.9 and
90.3 ps (45.5 ps allowed). The metrics pass: tile utilization 54.2%, SLVT
0.5% in the tile, 21.1% of the top's 41,932 cells and 1.9% of the whole
block's 619,052, every channel at most 12 um, the tap update loop at 9
cycles.
