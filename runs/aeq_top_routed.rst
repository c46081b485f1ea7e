aeq: scan, clock tree and routing of the top
=============================================

The top's back end after placement: scan stitching (``scan_stitch.tcl``),
clock trees and repair (``cts.tcl``), global route with repair
(``grt.tcl``), detailed route (``route.tcl``), fill and final views
(``final.tcl``), GDS and the final reports, all from ``flow/aeq/top.mk``.
Timing is at SS and FF with the functional SDC read after the tree, so port
budgets count from the mean clock arrival at the registers.

top-r1
------

The netlist of run ``top-p2`` (RTL before ``6d0d56d``), with tile views
written from the tile's global-route database, got every stage through CTS.
Four faults came up on the way, each now fixed in the scripts:

* The stitch stage ran ``repair_design`` without the SDC, so the clock nets
  looked like any high-fanout net and were buffered. The tree builder then
  built a sub-tree under each of those buffers, and skew was 580 ps. The
  stage now reads the SDC first.
* With the tile's Liberty view taken from a tile without a tree (clock pin
  2.4 pF, insertion 1.6 ns), the builder put in 8,561 delay buffers. The
  views now come from a tile with its tree, and the view script sets
  ``clock_tree_built`` so that the clock pin carries the insertion delay.
* The clock port drove the wire to a root buffer that the builder put at the
  middle of the sinks (237 ps at SS), and the port registers at the die's
  edges came up to 250 ps after the mean arrival. Hold at ``u_port_in`` was
  -266 ps::

      u_port_in/q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  942.86  676.33 -266.53 (VIOLATED)

  Each clock port now drives a BUFx16f at its pin, and the port registers get
  branches of their own from it, which the builder balances against the rest.
  Hold after the tree went to -135 ps, and to -51 ps after repair.
* Setup repair with ``scan_en`` free made no progress in 16 minutes. Setup
  repair now runs with the enable held at 0, as the functional SDC has it,
  and only hold repair frees it.

Global routing then stopped in pin access::

    [ERROR DRT-0073] No access point for u_tile_x3/cfg_addr[0] (aeq_tile).

The tiles stood on the site grid, which put their M5 pins a quarter (X
column) or half (second Y column) pitch off the top's M5 tracks. The
floorplan now moves each tile by less than a pitch onto the tracks; ``top-r1``
got the same move by a one-off edit of its CTS database. Its second global
route was stopped after 30 minutes of single-thread pin access and more than
five overflow iterations at a 0.25 layer adjustment. The route, fill, final
and GDS steps were then run on its CTS database, unrouted, to test the
scripts.

top-r2
------

RTL of ``6d0d56d`` (the AHB reset-window fix), floorplan with the tiles on
the tracks, tile views from the routed tile (``build/aeq_tile/6_final.odb`` of
06:25, clock insertion 139 to 157 ps at SS).

The run placed at +4.1 ps (SS, ideal clocks) and reached global routing:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS setup TNS
     - hold WNS (SS, FF)
     - wall time
   * - placement and second repair
     - +4.1 ps
     - 0
     -
     - 1,545 s and 260 s (3 threads)
   * - scan stitching
     -
     -
     -
     - 104 s
   * - after the trees
     - -67.3 ps
     - -8.0 ns
     - -125.2 ps, -102.3 ps
     -
   * - CTS stage after repair
     - -66.8 ps
     - -1.3 ns
     - +10.1 ps, +6.8 ps
     - 735 s (2 threads)
   * - global route, before repair
     - -408.3 ps
     - -69.5 ns
     - -168.8 ps, -191.6 ps
     -

The chains are 13,359 or 13,360 flops (top 1,279 or 1,280, then 1,510 in each
tile) and 771 on ``hclk``. After the tree the ``clk`` latency at the top's
flops reaches 774 ps at SS, and the tile clock pins arrive at 420 ps, ahead of
the flops by the tiles' own insertion delay; ``hclk`` skew is 238 ps.

Global routing ended with overflow on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1227697        420098           34.22%             8 /  1 / 37560
    M3             1639089        610364           37.24%             3 / 11 / 186903
    M4             1501621        338901           22.57%             6 /  1 / 8635
    M5             1498739        185129           12.35%             3 /  6 / 22107
    Total          7949399       1709801           21.51%            25 / 22 / 257926

The overflow is not at the channels' bus passages. The congestion report puts
it over the tiles, where only M7 is free, on nets of the transport registers::

    violation type: Horizontal congestion
        srcs: net:u_xport_win_y2/_095_ net:u_xport_win_y2/_105_ net:u_xport_grad_x3/net552
        comment: capacity:0 usage:3 overflow:3
        bbox = (147.0600, 123.1200) - (147.6300, 123.6900) on Layer -

The placement stage already spreads each tile's transport registers far
along the channels: the 585 cells of ``u_xport_win_y2`` lie between x = 109 and
450 um, in H0 and H1 west of the Y block as well as at the pin group of
``u_tile_y2``. About 4,000 window, gradient and symbol register cells compete
for the channel sites at the pin groups, and the legalizer pushes the rest
along the channel, so their nets cross the X tiles and the Y block, which
only M7 can carry there.

Three global routes were stopped: overflow iterations took a minute each, and
the router then took the tree's double-spacing rules off one clock net at a
time, ten minutes a net. ``grt.tcl`` now removes those rules and caps the
iterations at five. With that, ``repair_design`` on the global routes made no
progress in ten minutes either, so the database of ``top-r2`` was written by a
copy of ``grt.tcl`` without its repair section.

The written global route (434 s on 4 threads) has 1,086,851 um of wire, no
antenna violation (the technology LEF has no antenna rules), clock skew of
244.7 ps on ``clk`` with the tile pins counted, and these slacks on global
route parasitics::

    global route SS: setup WNS -408.3 TNS -69467.6, hold WNS -168.8 TNS -12056.2
    global route FF: setup WNS -179.8 TNS -1795.4, hold WNS -191.6 TNS -55734.9

The setup and hold misses at this stage follow the detours over the tiles.

A detailed route capped at one iteration (``TOP_DRT_ARGS=-droute_end_iter 1``)
was started on this database as a trial and stopped after 25 minutes, ten of
them in the first iteration without reaching its first progress report, so
that the session could end with its files in place. ``build/aeq/grt.png`` is
the picture of the globally routed top (cells and pins; the routes are guides
only).


Final views from the global routes
----------------------------------

So that sign-off and the own checks could judge the rest of the top, its
final database was written from ``grt.odb`` of ``top-r2`` by ``make
top-final-unrouted`` (``final_unrouted.tcl``): fill, ``6_final.odb``, DEF and
netlist, and one SPEF a corner from the global-route estimate. The GDS merge
then took the cells and the tile's GDS, with no signal wires. Before that,
signoff's Verilog export stopped in yosys on 102 scan enable buffers that
shared their nets' names (``scan_en_group_N``)::

    ERROR: Cannot add cell `\scan_en_group_0' because a signal with the same name was already created

The placement stage now names them ``scan_en_buffer_N``, and ``names.tcl``
renames them in databases placed before.

The final report on these parasitics (``final_report_func.txt``)::

    func   SS  setup WNS   -403.7 ps  TNS   -54455.2 ps  hold WNS   -167.2 ps
    func   FF  setup WNS   -176.6 ps  TNS    -1700.4 ps  hold WNS   -189.9 ps
    cells 38605 (5059.0 um2), SLVT 19.0%, physical cells 1313289
     1000.5 source latency u_xport_win_y3/q[31]$_DFF_P_/CLK ^
     -430.9 target latency u_tile_y3/clk ^

Sign-off in three runs, each with its own ``--out``. Layout and timing
(``--only layout,timing``)::

    ERROR parasitics   0 of 1 items passed, 172 s
    ERROR slack        0 of 1 items passed, 173 s
    ERROR clocks       0 of 1 items passed, 173 s
    ERROR electrical   0 of 1 items passed, 173 s
    ERROR sdc          0 of 1 items passed, 173 s
    ERROR constrained  0 of 1 items passed, 173 s
    ERROR corners      5 of 6 items passed, 173 s
    ERROR exceptions   0 of 1 items passed, 173 s
    N/A   antenna      the kit has no antenna rules
    ERROR power        0 of 1 items passed, 246 s
    ERROR ir           0 of 1 items passed, 246 s
    PASS  placement    4 of 4 items passed, 263 s
    FAIL  routing      4 of 6 items passed, 394 s
    PASS  grid         7 of 7 items passed, 556 s
    PASS  macros       7 of 7 items passed, 565 s

Every timing check stops at extraction, which finds no routed net, and the
routing check counts 38,867 open nets of 38,890. Logic and function
(``--only logic,function``)::

    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 95 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  crossings    13 of 13 items passed, 200 s
    FAIL  equiv        5 of 6 items passed, 224 s
    PASS  bench        16 of 16 items passed, 377 s
    PASS  coverage     3 of 3 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 460 s
    FAIL  rtl          4 of 6 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 954 s

``equiv`` and ``rtl`` fail on ``u_tile_x0/scan_in[3:0]``, which the stitching
feeds from the top's own chain segments where the RTL has the ports, and
``rtl`` also on the accumulators of ``aeq_tap_update``, which synthesis merged
in pairs (``acc_i[0][0..47]`` for the RTL's ``acc_i[0]`` and ``acc_i[1]``), so
that they pair with the wrong RTL registers by name. Project
(``--only project``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 34 s
    ERROR goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

``levels`` passes on the tile's whole run. ``goals`` and ``record`` have no
figure in a run of the project group alone. DRC and LVS were not run on a
GDS without signal wires.

What failed or went unchecked
-----------------------------

* Detailed routing was not reached, so no sign-off run was made on a
  routed top. The final views, GDS, final reports and sign-off runs above are
  from the global routes. ``route.tcl`` and ``final.tcl`` have not run on a
  routed top.
* The top's tree balances the tile clock pins with the insertion delay of
  the tile's Liberty view (139 to 165 ps at SS, written without a port
  driver), while the tile's own sign-off reads 247.6 ps at its registers with
  its port driver. Which of the two the top should balance against has not
  been settled; flat timing of a routed top will show it.
* The transport registers must be placed so that they fit in the channels at
  their pin groups, or the taps and windows must be split over more channels,
  before the top can route. This is the next work.
* Port registers were moved to branches of their own, but their arrival
  against the mean has not been measured on extracted wires; sign-off holds
  them to 45 ps.
* ``scan_en`` setup in function is left out of repair on purpose; the shift
  mode times it at 10 ns.
