aeq: transport registers at their pin groups, CUGR, detailed routing
=====================================================================

Run ``top-r3``: the top from the RTL of ``f0016b7`` to GDS, with the views of
the routed tile of run ``tile-r2``. Stages synthesis to clock trees ran at
commit ``d138d6c``, global and detailed routing at ``b7fc8bb`` and the final
stage at ``8ba3fc7``; the commands were ``make top-route TOP_THREADS=8`` and
``make top-final TOP_THREADS=8``. Timing is at SS and FF with 5% derates,
27 ps setup and 8 ps hold uncertainty; ideal clocks before the trees,
propagated after them, and from the final stage on parasitics extracted from
the routed wires.

The tile (run ``tile-r2``)
--------------------------

The build cache was empty at the start, so the tile was rebuilt from its
sources (``make tile-final tile-final-report NUM_CORES=8``, RTL ``f0016b7``).
It came out as ``tile-r1`` did, figure for figure: the router's one marker
and its repair, SS setup +10.8 ps, FF hold +5.9 ps, 71,539 cells,
utilization 49.7%, insertion 247.6 ps (SS) and 145.5 ps (FF). The RTL change
of ``f0016b7`` is in the top only, but the tile's design description lists
the top's files too, so ``signoff run signoff/aeq_tile.toml`` was run again:
SIGNOFF PASS, 28 checks, with the same figures as the record in
``runs/signoff.csv`` (setup 0.010969 ns, hold 0.005887 ns, 35.15 mW).

What changed in the top's flow
------------------------------

Placement. The window registers of ``u_tile_y2`` had spread from x = 129 to
450 um in ``top-r2``. Each register's start point was the mean of the pins on
its nets, placed cells of other groups included. The X and Y window registers
of a lane share their inputs and the configuration bits reach all eight
tiles, so a group placed later was pulled towards the groups placed before
it. Targets now come from the group's own tile and port pins. The tap
registers counted the clock, scan enable and clear pins of every tile, which
put the X tap registers at the corner of V0 and H1; they now take the tap
pins alone. After legalization (trial placement with views of the tile's
floorplan)::

    u_xport_win_y2   234 cells  x 416.0 .. 450.1  y 207.2 .. 213.4
    u_xport_win_y1   234 cells  x 223.3 .. 258.0  y  98.1 .. 104.4
    u_xport_tap_x    244 cells  x 121.8 .. 131.7  y 207.8 .. 217.8
    u_xport_tap_y    244 cells  x 242.3 .. 251.6  y 208.0 .. 217.8

Repair gets a slew limit of 150 ps. The tiles' views give their pins no
limit, and a trial global route found the four-tile tap nets unbuffered:
146.8 fF on one INVx5, 2.5 ns of slew and 836 ps of wire at SS.

Global router. FastRoute routes in two dimensions and assigns layers
afterwards. On the trial placement it put vertical runs over the tiles on M3
and M5, which the tiles block, and ended at 89,634 overflows after five
iterations (M3 70,550, M5 19,040; 40 iterations took 100 s each and were
stopped). CUGR, a three-dimensional router, left 5,562 in 22 s. ``grt.tcl``
now uses CUGR.

Scan. Each core chain now enters ``u_tile_x0`` straight from its
``scan_in`` pin, runs through the tiles as the RTL connects them, and takes
its quarter of the top's flops after ``u_tile_y3``. The chains are 13,359 or
13,360 flops (1,510 in each tile, then 1,279 or 1,280 in the top) and 771 on
``hclk``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS setup TNS
     - hold WNS (SS, FF)
     - wall time (8 threads)
   * - placement and second repair
     - +4.4 ps
     - 0
     -
     - 572 s and 60 s
   * - scan stitching
     -
     -
     -
     - 74 s
   * - after the trees
     - -188.5 ps
     - -24.4 ns
     - -119.4 ps, -108.6 ps
     -
   * - clock tree stage after repair
     - -90.0 ps
     - -6.9 ns
     - +10.1 ps, +9.8 ps
     - 298 s
   * - global route (CUGR), no repair
     - -566.0 ps
     - -41.7 ns
     - -19.4 ps, -33.8 ps
     - 75 s
   * - detailed route, extracted
     - -571.6 ps
     - -18.9 ns
     - -41.9 ps, -53.1 ps
     - 4,067 s

Global routing left 14,571 wire overflows on 4,945 nets, most at the corner
where H1 meets TOP and the notch (CUGR's bottleneck at about x = 288,
y = 211 um). Detailed routing converged in 30 iterations::

    iteration  0: 12,412    1: 1,813    2: 1,305    3: 39    4 to 6: 30
    7, 8: 18    9 and on: 17, then 16

It used 730,852 um of wire (M7 109,920 um) and 447,849 vias, in 24 GB at
peak. The 16 markers left are M6 shorts at the tiles' edges, on eight nets::

    violation type: Short
        srcs: net:VDD net:net4303
        bbox = (192.6720, 116.1600) - (192.8750, 116.1920) on Layer M6

``net4303`` runs from a buffer in H1 at x = 241.6 um west along H1, down V0 on
M7 and east along H0 to ``u_xport_win_y1`` at x = 242.4 um. Low in V0 it steps
between two M7 tracks with an M6 jog at x = 192.53 to 192.85 um, inside
``u_tile_y0``, whose M6 supply it shorts. Of the other markers, six lie in
the same strip at the west edge of ``u_tile_y0`` and one at the east edge of
``u_tile_x3``; their wires were not traced.

Timing
------

From ``build/aeq/final_report_func.txt`` and ``final_report_shift.txt``::

    func   SS  setup WNS   -571.6 ps  TNS   -18896.2 ps  hold WNS    -41.9 ps  TNS     -384.7 ps
    func   FF  setup WNS   -303.3 ps  TNS    -1485.6 ps  hold WNS    -53.1 ps  TNS    -7247.8 ps
    shift  SS  setup WNS    433.0 ps  TNS        0.0 ps  hold WNS     13.3 ps  TNS        0.0 ps
    shift  FF  setup WNS    671.6 ps  TNS        0.0 ps  hold WNS    -36.2 ps  TNS    -3941.0 ps
    cells 41435 (5348.6 um2), SLVT 9.3%, physical cells 1303568

The worst setup paths run from the window registers in TOP to the window
transport registers of ``u_tile_y3`` and ``u_tile_y2``. On the worst, one
net between two repair buffers, from (281.5, 291.1) at TOP's east edge to
(321.6, 217.9) in H1, is 664 um long where the two are 113 um apart, and takes
1,022 ps::

     1  117.38   58.80   50.89  919.99 v wire4983/Y (BUFx4f_ASAP7_75t_L)
     1    7.92   93.48 1021.76 1941.76 v wire4982/Y (BUFx4f_ASAP7_75t_L)

Every net from TOP to the Y tiles of the second column, to the Y outputs and
to the second column's taps passes the 11.34 um of H1 between TOP's south
east corner and the notch. The routers detour around it instead of crossing
the Y tiles on M7: CUGR's guides put 1,856 boxes on M7 in all, 769 of them
over a tile.

The clock gates' subtrees of the tap updates are skewed against the flops
that feed them. After the trees, the accumulators of ``u_tap_update_y`` were
clocked 182 ps early at SS (562 against 744 ps), which made the worst setup
paths of that stage. In the final database the worst hold paths end at the
accumulators of ``u_tap_update_x`` (-53.1 ps at FF): the launching flop is
clocked at 358.6 ps, the data takes 36 ps, and the accumulator is clocked
about 80 ps later. ``-balance_levels`` in the tree builder changed nothing
(trial from the same scan database).

The clk tree reaches 726.5 ps at the top's flops at SS, from the port at the
west edge (x = 0, y = 321.8 um) over the whole L; the tile clock pins arrive at
416.8 ps.

Post-route repair
-----------------

``post_route.tcl`` (extraction in its own session, then slew, setup and hold
repair and routing of the changed nets) ran on this database as a trial.
Repair inserted 518 buffers for slew, resized 877 cells for setup (estimate
-137.5 ps) and put in 493 hold buffers (estimate -15.1 ps). The incremental
global route of the 3,438 changed nets then had not ended after 40 minutes,
with CUGR and with FastRoute (``-congestion_iterations 0`` as well), and the
trials were stopped. The final stage therefore starts from the routed
database (``TOP_FINAL_INPUT = route`` in ``top.mk``).

Sign-off
--------

``signoff run signoff/aeq.toml -j 12 --record`` on this database, both modes,
ended with DRC, which took 4,262 s on 502 of the die's 2,508 windows. Its last
line::

    SIGNOFF FAIL aeq (not signed off): 14 passed; failed: equiv, rtl, corners, parasitics, sdc,
    constrained, exceptions, record; open: routing, power, ir, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults

The eight checks that failed found nothing wrong in the design: each failed
on its own pending row, which no longer had a failure under it, for example::

    FAIL  equiv        6 of 7 items passed, 72 s
            fail pending/macros: nothing fails under the pending row aeq:equiv:macros: remove the row

So the tiles' scan inputs (stitching after the tiles) and the accumulator
names (packed arrays, ``f0016b7``) now match the RTL, and parasitics,
corners, sdc, constrained and exceptions pass on the routed top. Those rows
are removed. The open checks, each under a rewritten row of
``signoff/pending``:

* routing: the 16 M6 shorts above; LVS: the same jogs short three nets to
  VDD and three to VSS, nothing else; DRC: ``M6.AUX.3`` ('M6 may not bend') at
  ten of those places.
* slack: setup -571.55 ps at SS (276 of 13,783 endpoints), hold -53.06 ps at
  FF (366 of 13,429 endpoints).
* clocks: 170 of 421 port registers differ from the mean arrival by up to
  84 ps at SS (45.5 ps allowed); two port register clock pins see 67 ps of
  slew at TT (60 allowed).
* electrical: the scan enable net between its port buffer and its 98 group
  buffers is not buffered, and the group buffers' inputs see up to 7.8 ns of
  slew (4,975 pins over at SS); ``ahb_hready``, ``ahb_hsel`` and
  ``ahb_htrans[1]`` reach logic with no buffer.
* power and IR: sign-off stops on the locked ``power.macro_mw`` entry for
  ``fakeram_256x64``, which is inside the tile and not a macro of the top's
  layout.

Figures written to ``runs/signoff.csv``: die 247,203 um2, core 246,121 um2,
cells 5,348.6 um2, wire 730,645 um, 30,698 synthesized cells, 27,974 timed
endpoints, 14 exceptions over 1,620 endpoints.

Still to do
-----------

* Take the through traffic off the corner of H1 at the notch: the Y tiles of
  the second column and the Y outputs need paths that cross the first Y
  column on M7.
* Remove the 16 M6 shorts by an ECO on the routed database
  (``flow/aeq/route_repair.tcl``, on trial).
* Repair the scan enable net with ``scan_en`` free of its case analysis.
* Balance the accumulator clock gates' subtrees against the other flops.
* A post-route repair whose incremental routing finishes.
