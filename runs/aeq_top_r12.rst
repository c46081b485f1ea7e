aeq: repair on the first route's parasitics and a second route of the whole die
==============================================================================

Run ``top-r12``: the post-route stages of the flow on the first detailed
route of ``top-r11`` (same machine, same build folder, tile ``tile-r6``).
The scripts are those of ``e0740ad``, but for ``post_route.tcl``, which made
the strap-end obstructions after ``pin_access`` (a version never committed;
``a78ae6a`` moves them before it). Commands::

    make -o build/aeq/route.odb -o build/aeq/route.spef TOP_THREADS=11 \
      TOP_TRIM_INPUT=post_route top-final

The ``-o`` keeps ``top-r11``'s first route: ``route.tcl`` had changed (the
strap-end obstructions), and that route was not run again. The stage ran
``post_repair.tcl`` (repair on the extracted parasitics of the first
route), ``post_route.tcl`` (every signal wire but the clocks removed, pin
access, global and detailed route of the whole die), extraction, the trim
(Vt swaps alone), the final stage and the final reports.

Repair on the first route
-------------------------

``post_repair.log`` (190 s, 11 threads)::

    routed SS: setup WNS -168.8 TNS -7133.8, hold WNS 7.3 TNS 0.0
    routed FF: setup WNS 47.1 TNS 0.0, hold WNS -27.0 TNS -2919.9
    repair_design: 300 buffers in 298 nets, 56 cells resized
    repair_timing -setup: 30 of 303 endpoints, 8 buffers, 1,636 cells resized (1,613 Vt, 23 up)
    repair_timing -hold: 5 hold buffers
    repaired SS: setup WNS -46.6 TNS -1810.4, hold WNS 21.8 TNS 0.0
    repaired FF: setup WNS 299.5 TNS 0.0, hold WNS -7.4 TNS -15.3

1,716 nets changed their pins, and 4 clock nets whose pins moved lost
their wires.

Second route
------------

40,982 signal nets lost their wires. Pin access 166 s, global route 21 s
with 1,097 overflows (the first global route, with the critical-net option,
had 681: this stage ran without that option), detailed route of 30
iterations, 5,208 s in all at 11 threads and 32.0 GB peak
(``post_route.time``). Markers by iteration: 8,425 after the first, 586,
329, 35, 21, 15, ..., 7 after the 30th (``post_route_drc.rpt``): six M7
shorts and one M7 spacing fault against VDD at y = 206.94 um, the north
ends of the channel straps at H1, at the places of ``top-r11``'s markers.

The strap-end obstructions (``strap_ends.tcl``, 1,024 of them, 0.3 um deep
beyond each M7 strap end) were in this stage, but they were made after
``pin_access``, which loads the design into the detailed router: the router
does not read the database again, so it never saw them. The marker shapes
show the cause: each net comes up M7 on a track inside the strap's width
and drops to M6 by a VIA67 at y = 206.928 um, whose M7 enclosure reaches
206.955 um, 15 nm into the strap that starts at 206.94 um
(``6_final.def`` of ``top-r11``, ``net1478``). ``post_route.tcl`` now makes
the obstructions before ``pin_access``; that has not run. The session
also ended with a Tcl error after its last ``write_db``, because the script
was edited while the session was reading it; the database was complete
(``post_route: stage done at 5208 s``), and the next stages ran by hand.

A route among kept wires of the 7 marked nets (``route_fix.tcl`` from this
database, an obstruction over the strap at each marker, 10 threads) took
21.6 minutes for its first pass over the die and left 224 markers; its
second pass was at 20% after 9 minutes, and it was stopped. Its result is
not used.

Trim and final database
-----------------------

``make ... TOP_TRIM_INPUT=post_route top-final`` from the second route as it
ended (``trim.log``, 271 s)::

    routed SS: setup WNS -152.4 TNS -3202.3, hold WNS 20.9 TNS 0.0
    routed FF: setup WNS 81.1 TNS 0.0, hold WNS -6.9 TNS -15.3
    trim: 97 Vt swaps for slew, 614 Vt swaps in all
    trimmed SS: setup WNS -90.0 TNS -274.1, hold WNS 20.9 TNS 0.0
    trimmed FF: setup WNS 106.0 TNS 0.0, hold WNS -6.9 TNS -15.3

Final reports (``final_report_func.txt``, ``final_report_shift.txt``)::

    func   SS  setup WNS  -90.0 ps  TNS -274.1 ps  hold WNS  20.9 ps  TNS   0.0 ps
    func   FF  setup WNS  106.0 ps  TNS    0.0 ps  hold WNS  -6.9 ps  TNS -15.3 ps
    shift  SS  setup WNS  596.2 ps  TNS    0.0 ps  hold WNS  22.7 ps  TNS   0.0 ps
    shift  FF  setup WNS  760.7 ps  TNS    0.0 ps  hold WNS   2.1 ps  TNS   0.0 ps
    cells 42736 (5520.3 um2), SLVT 23.4%, physical cells 1203510

Against ``top-r11``: setup -90.0 ps against -163.7 ps, hold at FF -6.9 ps
on 2 endpoints inside the Y tap update (``u_tap_update_y.tap_data[7]``,
``tap_data[71]``) against -28.5 ps on 216 at the sample input registers,
which the hold repair on the first route's parasitics covered.

Nine setup endpoints miss at SS (``final_paths_func_max.rpt``). The worst
two are Y tap bits into the near upper tiles through their relays::

    u_xport_tap_y/q[117] -> _127_ (INVx8) -> wire2416 (BUFx10, 89.3 fF)
      -> y_tap_relay_4 (574.0 ps, mostly the wire into its input)
      -> u_tile_y0/tap_data[116]                              slack -90.0 ps
    u_xport_tap_y/q[57] -> ... wire2176 (BUFx10, 99.9 fF)
      -> y_tap_relay_64 (630.2 ps) -> u_tile_y1/tap_data[56]  slack -87.3 ps

then ``u_tile_y0/tap_data[100]`` (-42.7 ps, the same kind) and six inside
the tap update (-17.1 ps to -4.1 ps). The relay's output net is short (about
45 um to the tile pin); the long run is from the tap register's buffer to
the relay, one driver for 89 to 100 fF. The routed DEF shows why
(``net2416``, ``wire2416`` at (177.4, 116.4) um to ``y_tap_relay_4`` at
(184.7, 212.5) um, 96 um apart): the route goes west on M4 along
y = 108.6 um to the die's west edge (x = 0.55 um), north on M3 along that
edge to y = 211.3 um, and east again on M4, over 550 um, instead of north
over the tiles on M7 or through the V0 channel. Where the first route of
``top-r11`` left one detoured X tap net, the second route leaves these Y
relay inputs detoured round the west edge. The second route's global route
ran without the critical-net option that the first route uses; whether
that option keeps these nets short is what run ``top-r13`` tests.

Wall times: post_repair 190 s, post_route 5,232 s, extraction 42 s, trim
271 s, final 73 s.

Sign-off
--------

``signoff run signoff/aeq.toml --record -j 8`` on this database, 02:28 to
04:25 (DRC on 467 windows, 8 at a time, most of it), in the build folder
where the tile's sign-off run of ``tile-r6`` stands, so that ``levels``
judges and each tile counts at its own run's power::

    PASS  lock size design bench structure equiv coverage crossings gatesim rtl
          grid macros placement mutants parasitics corners power exceptions
          constrained sdc ir levels goals
    OPEN  electrical   63 pins over the slew limit at SS (60 at FF), worst y_tap_relay_64/A 1.418 ns
    OPEN  slack        setup -0.089986 ns at SS (9 of 13,783 endpoints, 0.2741 ns in all),
                       hold -0.006923 ns at FF (5 of 13,429, 0.01511 ns in all), both modes
    OPEN  clocks       port skew 48.07 ps at FF (u_port_in/q[44]; 100 of 421 port registers over)
    OPEN  lvs          1 short: VDD to net1478, net1486, net3199
    OPEN  routing      6 M7 shorts and 1 M7 spacing fault to VDD at y = 206.947 um
    OPEN  drc          8 of M7.AUX.3 ('M7 may not bend') at y = 206.94 um
    figures: ... cell_area_um2=5520.3 wire_length_um=7.1037e+05 power_mw=304.68
             setup_slack_ns=-0.089986 hold_slack_ns=-0.006923 ...
    SIGNOFF OPEN aeq (not signed off): 23 passed; open: routing, drc, lvs, slack,
    clocks, electrical

Every failure is on the pending list, so the run reads OPEN, not FAIL.
The static drop is 1.95% on VDD and 2.16% on VSS (2.25% allowed) with the
tiles at 34.97 mW each; the whole block draws 304.7 mW on the bench
workload. Port skew passes at SS and TT. ``runs/signoff.csv`` was renewed
by ``--record``.

Own checks
----------

``make own-checks`` on ``tile-r6`` and this top (started beside the
sign-off): scan shift (tile 4 x 1,510 flops, top chains of 13,359 to
13,360 and 771), the four-state reset simulation on the RTL and on the
top's netlist, and the metrics (SLVT 0.5% tile, 23.4% top, 2.1% of the
whole block's 619,856 cells) pass. Flat timing fails::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)  into tiles setup/hold  out of tiles setup/hold
    func   SS         -138.7    -5105.9      -48.8    -2073.8      -128.4       -7.0      -138.7      146.9
    func   FF          105.4        0.0      -46.2    -4224.0       105.4      -29.5       202.5       54.2
    shift  SS          596.2        0.0      -49.9    -2192.5      7571.0       -7.0      8952.3      146.9
    shift  FF          760.7        0.0      -47.8    -4463.6      7762.7      -29.5      9293.5       54.2

The worst setup path runs out of ``u_tile_y3`` (``tap_data_q[77]``, clock
at 717.6 ps) through ten buffers into the scan input of
``u_xport_tap_x/q[28]`` (clock at 480.4 ps); into the tiles the relay nets
miss (-128.4 ps at ``u_tile_y1/tap_data_q[56]``). The worst hold misses are
the ``out_data`` ports against the SDC's output delays. The clock-group
report fails: sample input registers 48.4 ps (SS) and 57.4 ps (FF), TOP
82.2 and 91.4 ps, transport 94.8 and 89.2 ps, against 45.5 ps.

Hand-off views
--------------

``make handoff-frozen`` (with ``-o`` on the kept stages and
``TOP_TRIM_INPUT=post_route``, 2 threads) wrote the top's LEF and Liberty
views, one corner a session (87 s for SS), and collected both levels' GDS,
LEF, Liberty per corner, netlist, SPEF and SDC per mode under
``build/handoff/LEVEL/frozen``.

The tile beside it
------------------

Run ``tile-eco-r6`` (``make ECO_THREADS=4 kit-update tile-eco
tile-eco-views`` on ``tile-r6``) equals ``tile-eco-r3`` (``doc/kit_update.rst``),
and ``make kit-update-check tile-eco-check`` passes. With the release bars:
``signoff run signoff/aeq_tile_eco.toml --release -j 3`` gives ``SIGNOFF
PASS aeq_tile_eco: 30 passed``, and ``signoff run signoff/aeq_tile.toml
--release -j 3 --out build/signoff/aeq_tile_release`` gives ``SIGNOFF PASS
aeq_tile: 28 passed``; both compare their figures with the record.

Next
----

Run ``top-r13`` started after this sign-off, in its own build folder
(``build/aeq_r13``, from this run's ``post_repair.odb``): the second route
with the strap-end obstructions made before ``pin_access`` and the worst
10% of nets by slack first, 14 threads, then the trim and the final stage
(``TOP_TRIM_INPUT=post_route``). It had not finished at this record's
commit.

Run top-r13
-----------

``make -o build/aeq_r13/post_repair.odb TOP_BUILD=build/aeq_r13
TOP_THREADS=14 TOP_TRIM_INPUT=post_route top-final`` at ``41f1275``, from a
copy of this run's ``post_repair.odb``: the second route with the
strap-end obstructions made before ``pin_access`` (the log shows them
before the router reads the design) and the worst 10% of nets first.
Global route 1,231 overflows; the detailed route ended with **no marker**
after 11 iterations (3,283 s at 14 threads, 28.0 GB; one M5 spacing fault
at ``out_data[124]`` in the tenth, cleared in the eleventh;
``post_route_drc.rpt`` empty). The obstructions remove the strap-end
shorts at their cause.

Timing is worse on one net. Trim (656 Vt swaps, 406 s) and final
(``final_report_func.txt``, ``final_report_shift.txt``)::

    func   SS  setup WNS -279.6 ps  TNS -415.7 ps  hold WNS  19.5 ps  TNS   0.0 ps
    func   FF  setup WNS  -52.7 ps  TNS  -52.7 ps  hold WNS  -7.3 ps  TNS -25.6 ps
    shift  SS  setup WNS  595.4 ps  TNS    0.0 ps  hold WNS  19.5 ps  TNS   0.0 ps
    shift  FF  setup WNS  760.4 ps  TNS    0.0 ps  hold WNS   2.0 ps  TNS   0.0 ps

The worst path is again a Y relay input, ``u_xport_tap_y/q[59]`` through
``wire2184`` (BUFx10, 110.1 fF) and ``y_tap_relay_62`` (829.1 ps) into
``u_tile_y1/tap_data[58]``, -279.6 ps at SS and -52.7 ps at FF; the next
is -31.1 ps (against -87.3 ps in ``top-r12``), then the tap update
(-20.5 to -5.8 ps). Hold at FF misses by 7.3 ps at the same tap update
endpoints as ``top-r12``. The critical-net option does not keep the Y relay
inputs off their detours; they need a cure in placement (the relay's
place or a second repeater) or a route that reserves the crossing, which
has not been written. No sign-off run of ``top-r13`` ended in this
session, and its database is not the release's.
