aeq: floorplan from the data flow, planned clock tree, routed clean
==================================================================

Run ``top-r4``: the top from the RTL of ``f0016b7`` with the flow of
``66e44b3`` (stages to the clock tree) and ``97d16eb`` (routing and the final
stage), on the views of the routed tile of run ``tile-r3``; commands ``make
build/aeq/scan.odb``, ``build/aeq/grt.odb`` and ``build/aeq/route.odb`` with
``TOP_THREADS`` of 8 and 10, then ``make build/aeq/6_final.gds
build/aeq/final_report_func.txt build/aeq/final_report_shift.txt``. Timing
is at SS and FF with 5% derates, 27 ps setup and 8 ps hold uncertainty;
ideal clocks before the trees, propagated after them, and from the final
stage on parasitics extracted from the routed wires.

What changed
------------

``doc/floorplan.rst`` gives the new floorplan and its derivation, and
``doc/design_review.rst`` (findings 19 to 29) its review. In short:

* tiles of 166.320 um (run ``tile-r3``), so the bounding box is 524.016 x
  437.400 um = 229,205 um2;
* the lower far Y tile's window, control, reset and gradient registers spread
  over 30 um of H0 just west of the notch's x, the Y tap register split by
  bit over H1 and H0, no samples at the mouth of H1, and the clock pin at
  the foot of TOP;
* one M5 strap pair kept every 40 um or so in the passages, where no strap
  was left before;
* ``track_budget.tcl`` in the flow, a planned scan enable tree with
  ``scan_en`` free in the flow's SDC, a buffer at every input that reaches
  more than its port register;
* a clock tree built from groups, with its root in TOP and balanced delay
  chains (``cts.tcl``);
* the tile's abstract obstructs M1 to M6 over its whole outline, and M7
  obstructions 1 um wide line the inside of every tile edge before global
  routing.

Placement trials
----------------

Three placements were judged at global route (CUGR on the scan-stitched
placement, ideal clocks) before this one. Each showed where the traffic
went, from the global routes counted at a line across each channel:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
     - worst setup at SS
     - what the routes showed
   * - ``top-r3``
     - 14,571
     - -566.0 ps (after the trees)
     - 469 nets across the notch's west edge in H1, 36 in H0
   * - first split, registers 15 um east of the notch's x
     - 2,805
     - -67.8 ps
     - H1 at 381 nets at x = 300 um; the clear gates of the Y output
       registers pulled to the group's middle by their shared clear net (80
       nets along H1)
   * - registers west of the notch's x, in one spot
     - 1,390
     - -176.0 ps
     - overflow at the spot (x = 257, y = 108 um, M4)
   * - the same, spread over 30 um (this run)
     - 2,532
     - -346.4 ps
     - overflow at the corner of TOP and H1 (x = 266, y = 215 um, M4), where
       the buses to the upper far tile turn east and 135 repeaters stand

A shared net no longer pulls a register's cells (``place.tcl`` counts nets
of at most 16 pins), and the Y outputs' clear gates stand at their flops.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS setup TNS
     - hold WNS (SS, FF)
     - wall time
   * - placement, second repair
     - +6.8 ps
     - 0
     -
     - 531 s and 105 s
   * - after the trees
     - -99.7 ps
     - -24.1 ns
     - -92.0 ps, -68.4 ps
     -
   * - clock tree stage after repair
     - -49.9 ps
     - -8.4 ns
     - +22.4 ps, +9.3 ps
     - 289 s
   * - global route (CUGR), no repair
     - -265.7 ps
     - -27.3 ns
     - +16.9 ps, -6.4 ps
     - 59 s
   * - detailed route, extracted
     - -234.7 ps
     - -10.9 ns
     - -7.0 ps, -12.1 ps
     - 2,494 s

Every cut of the track budget stayed within 85% of its tracks (the fullest,
H1 at the notch's west edge, 282 of 422), but global routing still left
2,994 overflows on 3,682 nets: the budget counts nets across a line, not the
turns at the corner of TOP and H1 or the pin density at the H0 registers.
The gate that the plan sets before detailed routing (no overflow, setup
within 45 ps) was not met; the run went on to detailed routing to measure
the new floorplan, since a further placement could not be judged and routed
within this run's time.

Detailed routing took 12 iterations, 22 GB at its peak, and ended with no
marker::

    iteration  0: 7,940    1: 691    2: 447    3: 19    4, 5: 11
    6 to 9: 2    10: 2    11: 0

It used 471,586 vias and 113,939 um of M7. The checks for antennas found
nothing, as the kit's LEF states no antenna rules.

Timing
------

From ``build/aeq/final_report_func.txt`` and ``final_report_shift.txt``::

    func   SS  setup WNS   -234.7 ps  TNS   -10899.3 ps  hold WNS     -7.0 ps  TNS       -7.0 ps
    func   FF  setup WNS    -24.8 ps  TNS      -24.8 ps  hold WNS    -12.1 ps  TNS     -316.8 ps
    shift  SS  setup WNS    595.6 ps  TNS        0.0 ps  hold WNS     15.0 ps  TNS        0.0 ps
    shift  FF  setup WNS    759.1 ps  TNS        0.0 ps  hold WNS    -11.7 ps  TNS     -130.6 ps
    cells 41676 (5392.3 um2), SLVT 22.8%, physical cells 1207709

The worst setup path runs from the symbol register of ``u_tile_y1`` in H0 to
the Y output register of lane 1 at the notch's inner corner. One net between
two repeaters takes 779 ps (114 fF, several times the 100 um between them):
the route detours round the corner of TOP and H1, which is also the global
router's bottleneck::

     1  113.81   73.62   50.51  725.10 v u_port_out_y/wire2788/Y (BUFx4f_ASAP7_75t_L)
     1    6.01   73.79  778.88 1503.98 v u_port_out_y/wire2787/Y (BUFx4f_ASAP7_75t_L)

The next paths are inside TOP, in the X tap update's step and operand logic
(-94.1 and -81.0 ps), which post-route repair would take on. Hold misses at
FF (-12.1 ps) are on the tap and window transport registers; no post-route
hold repair ran.

Compared with ``top-r3``: setup -571.6 to -234.7 ps, TNS -18.9 to -10.9 ns,
hold at FF -53.1 to -12.1 ps, router markers 16 to 0, global route overflow
14,571 to 2,994.

Post-route repair
-----------------

The post-route stage (``flow/aeq/post_route.tcl``, 4 threads, bounded at 40
minutes and 18 GB) ran on a copy of this run's routed database after the
final stage. Its repair on the extracted parasitics reached -50.8 ps of
setup at SS and +6.0 ps of hold at FF by its own estimate (new nets without
wires) in 141 s, its access points and CUGR guides took until 566 s, and its
whole-die detailed pass then passed 18 GB and the stage stopped itself::

    post_route: stopped at 18907804 kB resident, over its memory limit of 18 GB

The final views therefore have no repair after routing.

Sign-off and own checks
-----------------------

``signoff run signoff/aeq.toml -j 10 --record`` (both modes) on the final
database: SIGNOFF FAIL, 25 passed. Passed: lock, size, design, bench, equiv,
coverage, crossings, placement, gatesim, rtl, mutants, power (304.63 mW for
the block, each tile at the 34.97 mW of its own run), LVS, grid, macros,
parasitics, corners, exceptions, clocks, constrained, sdc, routing, DRC (on
467 of the die's 2,332 windows, in 75 minutes), levels and goals
(``die_area_um2`` 229,200). The M6 shorts of
``top-r3`` are gone, and the clocks check (port skew and clock slew) passes.
Failed, each under its row of ``signoff/pending``:

* structure: one buffer at the fabric chain's scan input left with an
  undriven input (``place.tcl`` buffered the input before the stitching
  replaced its load; fixed in ``place.tcl``);
* electrical: 121 pins over the slew limit, 2 over capacitance, worst
  1.755 ns on the detoured net above;
* slack: setup -234.7 ps at SS, hold -12.1 ps at FF;
* ir: 14.1% on VDD and 13.0% on VSS at clock buffers in H1 west of V0, 30 um
  from the nearest M5 strap that the bus passages kept. The grid is now the
  same in every channel.

``make own-checks``: scan shift, four-state reset and the metrics pass;
flat timing and the clock group report fail (``runs/own_checks.rst``).
