aeq: placements judged at global route, on the tile of tile-r4
==============================================================

Run ``top-r9``: the top from the RTL in an empty build folder, on the views
of the routed tile of run ``tile-r4`` (``make top-views``), with the power
grid of ``top-r6`` built at the floorplan. Four placements were taken to
global route side by side (``make build/aeq/grt.odb`` with the trial
switches of ``flow/aeq/place.tcl``, 4 threads each), and the best was
routed. Synthesis, floorplan and power grid are shared: the four copies
start from the same ``pdn.odb``.

Why
---

The routed tops of ``top-r5`` to ``top-r8`` all detoured about 140 two-pin
nets between H0 and H1 under TOP (``runs/aeq_top_r6.rst``). The detour list
of the global routes (``make top-grt-paths``,
``scripts/analysis/grt_paths.tcl``) names them: on the stacked placement,
303 nets run over twice their pins' half perimeter, and the longest join a
cell in H1 at x = 226 to 237 um, just above the near upper Y tile
(``u_tile_y0``), to a tap pin of the near lower tile (``u_tile_y1``) at
y = 97.4 um straight below, or to an H0 cell below it::

    net5083   guides  669.8 um  hpwl  113.2 um  pins (226.9, 103.0) to (235.6, 207.5), 2 pins
    net1705   guides  661.8 um  hpwl  110.9 um  pins (234.9, 97.4) to (235.2, 208.0), 2 pins

A tile's tap pins lie within 8 um, and the Y tap register stood 5 um east of
them, half in H1 and half in H0. Every tap bit therefore crossed
``u_tile_y0`` in the same 8 um, where M7, the only free layer over the
tile, has about 106 tracks besides a supply pair; the H0 half crossed twice
(its input from TOP, its output to ``u_tile_y0``). The counts of nets over
``u_tile_y0`` (``scripts/analysis/crossings.tcl`` on the globally placed
tops) were 714 with the split register, 636 with the whole register in H1,
and 544 with the near lower tile's transport registers in V0 as well.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - placement (SS setup)
     - after the trees (SS setup; hold SS, FF)
     - global route: overflow
     - global route: SS setup WNS, TNS
     - global route: hold FF
   * - stacked, split (the placement of ``top-r5`` and ``top-r6``)
     - -2.2 ps
     - -35.7 ps; -12.8, -20.9 ps
     - 4,089
     - -364.2 ps, -19.6 ns
     - -23.7 ps
   * - near lower tile's registers in V0 (``TOP_NEAR_LOWER_IN_V0=1``)
     - -20.9 ps
     - -46.7 ps; -14.6, -23.3 ps
     - 6,811
     - -535.0 ps, -25.1 ns
     - -32.2 ps
   * - spread, split (``TOP_Y_TAP_SPREAD=1``)
     - +0.6 ps
     - -29.1 ps; +16.5, +10.0 ps
     - 2,547
     - -367.0 ps, -12.8 ns
     - -19.0 ps
   * - spread, whole register in H1 (``TOP_Y_TAP_SPLIT=0``)
     - +0.4 ps
     - -63.8 ps; +21.4, +9.9 ps
     - 3,516
     - -154.5 ps, -28.6 ns
     - -16.0 ps

The stacked placement reproduces ``top-r5`` up to the trees (-35.7 ps;
-12.8 and -20.9 ps of hold, as in ``runs/aeq_top_r5.rst``); at global route
it reads worse than ``top-r5`` (3,539 overflows, -99.7 ps), because this
run builds the denser grid of ``top-r6`` at the floorplan, whose M5 pairs
every 6.4 um take M4 tracks where they cross the channels.

Registers in V0 filled V0 instead (the cut between the tile rows in V0 went
from 421 to 455 nets of 573) and pulled TOP's logic west. Spreading both
halves of the tap register cut the overflow by 38% and the total negative
slack by 35%, at the same worst slack. The whole register in H1 gave the
best worst slack, but more overflow and twice the total, as it loads H1 east
of TOP with 60 more tap bits (337 nets at the notch's west edge in H1
against 277, ``track_budget.txt``). The spread, split placement is now the
default of ``place.tcl`` and was routed.

The spread placement still has 254 detoured nets. Many of the longest are
again two-pin nets from H1 at x = 229 to 236 um to the near lower tile's tap
pins, now driven by buffers that repair put at the near upper tile's tap
pins, so that the tap nets meet the 8 um column once more; and the AHB read
data from the south edge and the X output registers' nets in V0 detour as
well::

    ahb_hrdata[7]            guides  637.8 um  hpwl  197.3 um  pins (174.8, 0.2) to (177.5, 194.8), 2 pins
    net1888                  guides  427.5 um  hpwl  110.5 um  pins (229.5, 97.4) to (230.0, 207.5), 2 pins

None of the placements meets the plan's gate before detailed routing (no
overflow, setup within 45 ps).

Three placements with views of the tile's globally placed database (the
views that CI builds) were stopped at the tree stage: those views have an
ideal clock, and the tree stage's hold repair then met 12,090 endpoints
at up to -1.4 ns. Only their placement-level counts above are used.

Detailed route of the spread placement
--------------------------------------

``make build/aeq/route.odb`` on the spread placement (its database in
``build/aeq_sp``), 8 threads, beside the tile's ECO on 6: 30 iterations
(iteration 0 left 7,862 violations, iteration 2 443, iteration 4 10),
9,459 s and 25 GB at its peak, ending with 7 markers (6 shorts, 1 spacing,
``route_drc.rpt``). Timing on the extracted routes (``make
top-routed-timing``, ``scripts/analysis/routed_timing.tcl``, the flow's
constraints and its 150 ps slew limit)::

    routed, extracted SS: setup WNS -389.5 TNS -2063.3, hold WNS -5.1 TNS -5.1
    routed, extracted FF: setup WNS -129.4 TNS -129.4, hold WNS -50.2 TNS -7963.8

    u_port_out_x/q[2]$_SDFF_PP0_/D    1343.80 1733.29 -389.49 (VIOLATED)
    u_xport_win_y3/q[55]$_DFF_P_/D    1230.32 1391.69 -161.37 (VIOLATED)
    u_port_in/q[100]$_DFF_P_/D (FF)    418.54  368.37  -50.17 (VIOLATED)

The worst setup paths now run into the X output registers at the notch's
west edge (from V0, up to H1, the nets that the global route's detour list
named) and into the far lower tile's window registers; the worst hold is at
the sample input registers (-50 ps at FF over many bits), which the tree
stage had left at +10 ps, and 621 pins are over the flow's 150 ps slew limit
(the AHB read data ports at 2.1 ns). Against ``top-r5``'s first route
(-89.6 ps, TNS -0.71 ns, hold -26.7 ps, 0 markers, on the sparser grid) the
worst slack is worse and the total is three times as large; against
``top-r6``'s route of the whole die on the same grid (-269.7 ps, TNS
-0.73 ns, 7 markers, after a post-route repair) it is worse as well. The
post-route stages (repair on these parasitics, the route again, sizing,
the route among kept wires, trim and final), sign-off and the own checks
have not run on ``top-r9``.

The post-route repair on these parasitics (``post_repair.tcl``, 8 threads)
was started after the figures above; its own estimate::

    routed SS: setup WNS -389.5 TNS -2063.3, hold WNS 7.0 TNS 0.0
    routed FF: setup WNS -129.4 TNS -129.4, hold WNS -37.9 TNS -5171.6
    repaired SS: setup WNS -42.0 TNS -2044.3, hold WNS 13.7 TNS 0.0
    repaired FF: setup WNS 244.2 TNS 0.0, hold WNS -29.9 TNS -681.2

(``top-r6``'s repair estimated +3.5 ps and +10.0 ps). The route of the
whole die that follows it had not ended at this commit.
