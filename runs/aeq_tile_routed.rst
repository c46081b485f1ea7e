aeq_tile: clock tree, routing and final views
=============================================

Run ``tile-r1``: ``make tile-final tile-final-report NUM_CORES=8`` from the
placed database of ``tile-p2`` (outline 180.036 x 97.200 um, 68,903 placed
cells), through the stages ``cts``, ``grt``, ``route``, ``route_repair``,
``post_route`` and ``final`` of ``flow/aeq_tile/tile.mk``. The GDS is ORFS's
KLayout merge of ``6_final.def``. Timing is at SS and FF with 5% derates, 27 ps
setup and 8 ps hold uncertainty, propagated clocks and, from the final stage
on, parasitics extracted by OpenRCX.

Clock tree
----------

The tree is built from BUFx12 (LVT) with the clock wires estimated at M5's
resistance, and it is routed on M4 to M6. The two SRAM clock pins are taken
off before the tree and joined afterwards to the nearest leaf net that no
clock gate feeds (7.1 and 9.8 um from its buffer), so that the SRAMs are
clocked with the registers. The tree builder puts the three clock gates on a
short branch of their own near the root, at about 110 ps (SS), and hangs a
subtree below each. The mean arrival at the registers is 247.6 ps at SS and
145.5 ps at FF.

Straight after the tree, 44 endpoints failed setup by up to 108 ps, all
``scan_en`` into the clock gates' SE pins. The flow SDC gives ``scan_en`` half
the period from the mean arrival, and the gates are clocked about 170 ps
before the mean. Sizing closed them. Hold repair then added 1,458 buffers
at SS and FF together, with ``scan_en`` free, so shift paths were repaired
too.

Routing
-------

Global routing overflowed nowhere, at 44% use of M2 and 23% of M3 and M4, so
the layer adjustment of the placement stage (0.25 on M2 to M6) was kept. M5
and M6 carry little signal (1% and 3%), because the straps take much of them
and the pins sit on M5. Global-route parasitics read -54 ps at SS, which
repair took back to -8.4 ps after the incremental reroute. Detailed routing
then read +10.7 ps.

The router left one marker in all 64 iterations::

    violation type: Metal Spacing
        srcs: net:_066985_ net:_066986_
        bbox = (34.5430, 56.0960) - (34.5600, 56.0970) on Layer M1

It lies between the output pin of a MAJIxp5 and an input of the NAND5xp2
that abuts it. ``route_repair.tcl`` reads the router's report, moves one of
the two cells one site away where the row has room, destroys the wires of the
four nets on it and routes again. The router then ended at 0.

Routing ate the hold margin: FF hold went from +6.0 ps at global route to
+0.9 ps extracted (``win_data[59]`` into its input register). ``post_route.tcl``
repairs hold on the extracted parasitics with a margin of 6 ps, since flat
timing reads hold inside the tile 4 to 6 ps worse than the tile alone. It
added 7 buffers, and 210 nets whose pins changed or moved were routed again,
with 0 markers.

Sign-off's structure check then found two drivers on each ``scan_out`` in
the final netlist::

    fail drivers: 4 nets with drivers that can fight not listed under
    [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Synthesis drives the tied-low ports through a BUFx2 from a TIELO. The scan
script moves each port onto the new net from its chain's last flop, but leaves
the old buffer driving the old net, which keeps the port's name, so
``write_verilog`` connects it to the port. ``final.tcl`` now removes every cell
whose outputs drive no load, in passes until none is left. That removed
exactly the four buffers and four ties, and the check passed.

Two failures cost a route each:

* The first route stage filled the rows before saving, and ``filler_placement``
  stopped with ``[ERROR DPL-0050] No fillers found for RVTN``, so 36 minutes of
  routing were lost. Each Vt has its own implant layer and needs fillers of
  its own. The route stage now saves before anything else, and the fill
  (every Vt) moved to the final stage.
* The first post-route repair extracted parasitics in the session that then
  routed again. The router saw 1.4 million markers and stopped with
  ``Error: checkConnectivity break, net cfg_wdata[14]``. Extraction drops the
  router's patches from the database, and the same steps without it routed
  clean, so extraction now runs in a session of its own (``extract.tcl``) and
  the repair reads its SPEF.

Results
-------

From ``build/aeq_tile/final_report_func.txt`` and ``final_report_shift.txt``::

    func  SS     setup WNS     10.8 ps  TNS        0.0 ps
    func  SS     hold  WNS      9.4 ps  TNS        0.0 ps
    func  FF     setup WNS    111.8 ps  TNS        0.0 ps
    func  FF     hold  WNS      5.9 ps  TNS        0.0 ps
    shift SS     hold  WNS     23.8 ps  TNS        0.0 ps
    shift FF     hold  WNS      6.0 ps  TNS        0.0 ps
    insertion   SS 247.6 ps
    insertion   FF 145.5 ps
    cells       71539, 7116.9 um2
    utilization 49.7 %
    SLVT        373 cells, 0.5 %
    router DRC  0 violations

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - overflow
     - router markers
     - cells
   * - placement (``tile-p2``)
     - placement
     - +16.6
     - -5.8
     -
     -
     - 68,903
   * - clock tree, before repair
     - placement
     - -108.1
     - -26.2
     -
     -
     - 70,012
   * - clock tree, repaired
     - placement
     - +9.0
     - +4.3
     -
     -
     - 71,468
   * - global route, repaired
     - global route
     - -8.4
     - +4.3
     - 0
     -
     - 71,499
   * - detailed route and marker repair
     - extracted
     - +10.7
     - +0.9
     - 0
     - 0
     - 71,499
   * - post-route hold repair (final)
     - extracted
     - +10.8
     - +5.9
     - 0
     - 0
     - 71,539

The worst setup paths at SS are ``scan_en`` into the SE pins of the engine's
product registers (+10.8 ps), timed against the half-period port budget that
the functional SDC gives every input. Between registers the worst is the
engine's lane accumulate, +19.5 ps::

    Startpoint: u_grad_engine.sum_select[1]$_SDFF_PP0_
    Endpoint: u_grad_engine.gradient_q[5][19]$_DFFE_PP_
      263.1  263.1   clock network delay (propagated)
       74.3  337.4 v u_grad_engine.sum_select[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       53.0  429.2 ^ place3427/Y (BUFx8_ASAP7_75t_L)      fanout 45
       87.1  516.3 ^ place3425/Y (BUFx8_ASAP7_75t_L)      fanout 40
      ...         (13 more cells)
       22.8 1066.3 ^ _126745_/Y (AOI21xp5_ASAP7_75t_L)
      225.6 1134.6   clock network delay (propagated)
             1085.8   data required time
               19.5   slack (MET)

The worst hold paths at FF are scan links into SI pins, from +5.9 ps
(``u_grad_engine.bank[2][0]`` to ``gradient_i[2][12]``). ``report_clock_skew``
gives 191 ps for setup, but it pairs a register with a clock gate's CLK pin.
Sign-off, which counts the registers only, reads 23.2 ps.

Wall times on 8 threads, with the machine shared: tree and repair 214 s,
global route and repair 855 s (of which the pin access was most), detailed
route 2,602 s, marker repair 951 s, extraction 42 s, post-route repair and
reroute 930 s, fill and final views 57 s, GDS merge 13 s.

Sign-off
--------

We ran sign-off on the final database in three parts, each with ``-j 8``
and ``--only``: layout, timing and logic, then decks, then function and
project. Every check that ran passed, apart from ``record``:

* layout, timing and logic: 19 passed (``frozen`` and ``antenna`` had nothing
  to judge);
* decks: ``lvs`` and ``drc`` passed, the latter with 12,148 markers in 12
  rules that stock blocks break too;
* function and project: ``lock``, ``design``, ``bench``, ``coverage``,
  ``mutants`` and ``gatesim`` passed. ``record`` failed because
  ``runs/signoff.csv`` has no row for ``aeq_tile`` yet. It needs a whole run
  with ``--record``.

Sign-off's own extraction gave the same slack as the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func SS / shift SS
     - +11.0 ps / +7,653 ps
   * - hold slack, func FF / shift FF
     - +5.9 ps / +5.9 ps
   * - hold slack, func SS / shift SS
     - +9.4 ps / +15.6 ps
   * - clock latency (SS) / skew / port skew
     - 247.6 ps / 23.2 ps / 12.2 ps
   * - clock slew
     - 39.6 ps
   * - placed cells / cell area / utilization
     - 71,539 / 7,116.9 um2 / 49.7%
   * - wire length / vias / router markers
     - 245,816 um / 598,376 / 0
   * - power (workload) / static drop
     - 35.15 mW / 0.30% (2.1 mV)

What failed or went unchecked
-----------------------------

* Utilization of the routed tile is 49.7%, short of the specification's 54%.
  The outline is held because the top floorplan is built on it.
* The SS and FF corners read one SPEF, because the kit has one set of
  extraction rules. Paths through the SRAMs rest on their typical-only
  Liberty, so those figures are estimates.
* DRC ran on 38 of the 190 windows that sign-off draws.
* The scan script (``scan_stitch.tcl``) still leaves the old ``scan_out``
  drivers in place. The final stage removes them, and the script itself
  changes at the next rebuild from global placement.
* The 477 dummy loads that the tree builder adds to balance its leaves are
  counted among the cells.

Sign-off
--------

A whole run, ``signoff run signoff/aeq_tile.toml --record -j 6``, on the
final database of 07:36 (commit ``fbc347e``, RTL ``6d0d56d``) signed the tile
off in 30 minutes. It wrote the tile's figures to ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  electrical   13 of 13 items passed, 218 s
    PASS  slack        36 of 36 items passed, 221 s
    PASS  corners      11 of 11 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 289 s
    PASS  macros       7 of 7 items passed, 600 s
    PASS  crossings    2 of 2 items passed, 641 s
    PASS  exceptions   3 of 3 items passed, 747 s
    PASS  constrained  19 of 19 items passed, 748 s
    PASS  clocks       10 of 10 items passed, 748 s
    PASS  sdc          20 of 20 items passed, 749 s
    PASS  bench        15 of 15 items passed, 1260 s
    PASS  routing      6 of 6 items passed, 1394 s
    PASS  coverage     3 of 3 items passed, 1453 s
    PASS  power        3 of 3 items passed, 1519 s
    PASS  rtl          6 of 6 items passed, 1631 s
    PASS  gatesim      24 of 24 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  ir           2 of 2 items passed, 1762 s
    PASS  mutants      2 of 2 items passed, 1816 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aeq_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, r
