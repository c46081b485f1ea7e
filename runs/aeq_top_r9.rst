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

(``top-r6``'s repair estimated +3.5 ps and +10.0 ps).

Post-route stages
-----------------

``make TOP_THREADS=8 build/aeq/post_route.odb`` routed the repaired die
again, globally (CUGR, 2,416 overflows) and in detail: 8,046 s and 26.0 GB
at its peak, beside global-route trials on 4 threads. The stage's own time
bound was then 5,400 s; the watchdog of this run was ended by hand 47 minutes
in, so that the route could finish, and the bound in ``flow/aeq/top.mk`` is
now 10,800 s. Three markers were left, all shorts between M7 signal wires
and VDD at y = 206.94 um, the north end of the channel straps at H1 (as in
``top-r6``). On the extracted routes (``post_eco.tcl``'s own report)::

    routed SS: setup WNS -64.6 TNS -3035.9, hold WNS 17.8 TNS 0.0
    routed FF: setup WNS 148.5 TNS 0.0, hold WNS -11.6 TNS -21.7
    repaired SS: setup WNS 2.6 TNS 0.0, hold WNS 22.2 TNS 0.0
    repaired FF: setup WNS 180.5 TNS 0.0, hold WNS 5.2 TNS 0.0

Routing the whole die again took the worst setup from -389.5 to -64.6 ps
(``top-r6``: -269.7 ps). The sizing and hold repair changed or added 117
cells, and 300 nets went to the route among kept wires (``route_fix.tcl``).
That route was stopped: its first pass took 42 minutes and left 684
markers, and its first marker pass had reached 40% after another 51 minutes
(``top-r6``'s whole stage took 75). The final database was then made from
the die as routed again, without that repair: ``make TOP_TRIM_INPUT=post_route
build/aeq/6_final.odb build/aeq/6_final.gds`` (``TOP_TRIM_INPUT`` is new in
``flow/aeq/top.mk`` and ``trim.tcl``). The trim made 239 Vt swaps, 151 of
them for slew, with its estimate::

    trimmed SS: setup WNS 5.2 TNS 0.0, hold WNS 17.8 TNS 0.0
    trimmed FF: setup WNS 177.1 TNS 0.0, hold WNS -16.6 TNS -36.3

That estimate is taken before the trim drops the moves that change a
cell's pins (the resizer's Vt move also sizes cells up), so it overstates
what was applied. The final database (``make build/aeq/final_report_func.txt
build/aeq/final_report_shift.txt``) reads::

    func   SS  setup WNS    -62.3 ps  TNS    -1403.1 ps  hold WNS     17.8 ps  TNS        0.0 ps
    func   FF  setup WNS    168.6 ps  TNS        0.0 ps  hold WNS    -16.6 ps  TNS      -30.1 ps
    cells 42659 (5499.5 um2), SLVT 12.2%, physical cells 1203838

so the Vt swaps alone did not mend the setup misses of the second route;
the sizing that would have (the last repair's estimate was +2.6 ps) needs
the route among kept wires, which did not finish.

Relay trials at global route
----------------------------

The spread placement still crossed ``u_tile_y0`` in the same column: each
Y tap bit's Steiner tree runs along its channel to the near upper tile's tap
pin and then straight down over the tile to the near lower tile's pin below
it, and repair put its buffers at those pins. Two new switches of
``flow/aeq/place.tcl`` give each tap bit relay buffers instead:
``TOP_Y_TAP_RELAY=1`` a ``BUFx6f`` in the other row's channel at the
register's x, which drives the near tile of that row (121 relays), and
``TOP_X_TAP_RELAY=1`` the X tap register spread along H1 over the X column
with a relay in each other channel that holds an X tile's tap pin (363
relays). ``TOP_GRT_CRITICAL`` passes ``-critical_nets_percentage`` to the
global router (``flow/aeq/grt.tcl``). Every trial starts from this run's
``pdn.odb`` and runs ``make build/aeq_*/grt.odb`` on 4 threads; the figures
are those that ``grt.tcl`` prints in its own session, as in the table above.
The defaults stay those of this run's route (no relays, no critical nets).

.. list-table::
   :header-rows: 1

   * - trial
     - after the trees (SS setup WNS, TNS)
     - global route: overflow
     - global route: SS setup WNS, TNS
     - global route: hold SS, FF
   * - spread, split (this run's route)
     - -29.1 ps, -0.7 ns
     - 2,547
     - -367.0 ps, -12.8 ns
     - +14.0, -19.0 ps
   * - the same, critical nets 10%
     - the same tree
     - 3,056
     - -103.0 ps, -12.7 ns
     - +14.5, -29.9 ps
   * - Y relays
     - -29.1 ps, -0.7 ns
     - 610
     - -426.4 ps, -16.8 ns
     - -310.5, -339.7 ps
   * - Y relays, critical nets 10%
     - the same tree
     - 786
     - -164.4 ps, -13.3 ns
     - +14.5, -31.3 ps
   * - Y and X relays, critical nets 10%
     - -37.7 ps, -4.3 ns
     - 508
     - -286.7 ps, -27.7 ns
     - -223.2, -245.8 ps
   * - Y relays clear of the clock spine, X relays, critical nets 10%
     - -37.4 ps, -3.5 ns
     - 1,008
     - -108.3 ps, -22.7 ns
     - +15.8, -16.0 ps
   * - Y relays clear of the clock spine, critical nets 10%
     - -39.8 ps, -4.0 ns
     - 681
     - -117.6 ps, -24.9 ns
     - +9.2, -21.4 ps

What the trials showed:

* The relays cut the overflow by 60 to 80%. Made before global placement,
  fixed among the registers, they changed the placer's course: it stopped
  on an oscillation with 27% more wire (HPWL 661,727 against 520,549 um)
  and TOP's own paths missed by 250 ps at placement. They are now made
  after it, and the first trial then matched this run up to the trees.
* Two trials lost a clock net to a detour at global route. With the Y
  relays, ``clk_root`` took 759 um of guides against 443 um here, and the
  sample input registers' clock came 945 ps late (hold -310.5 ps). With the
  X relays as well, the spine net from ``clk_spine_repeater_36`` (x =
  200.2 um), which crosses ``u_tile_y0`` from H1 to H0, found no free M7
  track over the tile, where the west end of the spread relays crossed, and
  went round through V1 at x = 350 um (532 um of guides, 865 ps of
  latency). The router's critical-net option did not prevent that, and
  neither did keeping the trees' non-default rules (547 overflows, the same
  detour). The relay spread now leaves out 16 um around the spine.
* A spread of the Y register over the near upper tile's whole width, on
  under the notch, failed the track budget at the notch's west edge in H1
  (371 of 422 tracks), since each bit there crosses that cut twice.
* Without the relays, the critical-net option alone took the worst slack
  from -367.0 to -103.0 ps at 20% more overflow.
* With the spine kept clear, the worst paths at global route lie inside
  TOP's tap update (``u_tap_update_y`` accumulators and partial sums,
  -108 to -118 ps), not on the crossings; 208 nets still detour (the
  detour list of ``make top-grt-paths`` on the trial with both relays),
  most of them crossing ``u_tile_y0`` at x = 181 to 192 um and 219 to 235 um.

None of the trials meets the plan's gate (no overflow, setup within
45 ps). The last one, Y relays clear of the spine with critical nets, has
the least overflow with the clock intact and is the next placement to
route. Its detailed route (``make TOP_BUILD=build/aeq_relay5
build/aeq_relay5/route.odb``, 8 threads) was started beside this run's
sign-off and the flat timing check; the kernel's out-of-memory killer ended
it after 32 minutes, at 22 GB with iteration 0 at 80% and 3,464
violations.

Sign-off
--------

``signoff run signoff/aeq.toml --record -j 6`` on the final database, beside
the route of the next placement (8 threads) and the own checks. Results as
they came in (the full summary is below once the run ends)::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 5 of 43066 loaded nets have no or partial parasitics (unrouted or open?):
            clknet_4_13_0_u_tap_update_y.bcast_clk, clknet_4_10_0_clk_leaf_19, clknet_4_12_0_clk_leaf_35,
            clknet_3_7__leaf_clk_leaf_40, clknet_2_0__leaf_clk_leaf_42
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 61 pins over; worst wire4890/A 1.457 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.06229 ns, u_tap_update_x.acc_i[114]$_SDFF_PP0_/QN to
            u_tap_update_x.tap_data[84]$_SDFF_PP0_/D; 66 of 13783 endpoints miss, by 1.403 ns in all
            fail hold/func/FF: -0.016629 ns, u_tap_update_x.acc_q[109]$_SDFF_PP0_/QN to
            u_tap_update_x.tap_data[90]$_SDFF_PP0_/D; 4 of 13429 endpoints miss, by 0.0301 ns in all
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed

The five open clock nets are a flow fault found here. The post-route stage
keeps the clock nets' wires (so that port skew stays as built), but the
repair before it resized flops (``SDFHx1`` to ``SDFHx2``), whose clock pins
then moved or changed shape; a probe of ``route.odb`` against
``post_repair.odb`` shows the five nets' changed pins. ``post_repair.tcl``
now removes the wires of every clock net whose pins changed, so that the
route of the whole die routes them again. The failing setup and hold paths
lie inside TOP's X tap update, not on the tile crossings; 61 pins are over
the slew limit (96 in ``top-r6``).

Later results of the same run::

    PASS  ir           2 of 2 items passed (1.95% VDD, 2.16% VSS in its logs)
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.048919 ns (at most 0.04545), u_port_in/q[44]$_DFF_P_/CLK at 0.5329,
            mean 0.484; 100 of 421 port registers over (0.05448 ns at TT, 0.057281 ns at FF)
    OPEN  routing      3 of 6 items passed
            fail opens: 5 of 43089 signal nets open (the five clock nets above)
            fail shorts: 3 shorts: VDD to net5930 on M7 at 241.040 206.942 um, VDD to net2959 on M7 at
            251.472 206.942 um, VDD to u_port_out_y/net2591 on M7 at 273.232 206.942 um

Keeping the clock nets' wires did not bring port skew back to
``top-r5``'s 38.5 ps: the sample input registers' own clock group spreads.

Own checks on this database (``make own-checks``): scan shift through every
chain of both levels passes (tile 4 x 1,510 flops, top 13,359 to 13,360 and
771), the four-state reset simulation passes on the RTL and on the top's
netlist, and flat timing with the tile of ``tile-r3`` fails::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)  into tiles setup/hold  out of tiles setup/hold
    func   SS         -452.0    -6326.1      -41.4    -1721.4      -452.0        3.4      -133.8      144.4
    func   FF          -50.2      -50.2      -42.1    -3642.5       -50.2      -21.0       204.4       50.2
    shift  SS          625.2        0.0      -43.2    -1920.5      7564.9        3.4      8957.2      144.4
    shift  FF          764.1        0.0      -43.9    -3899.8      7758.3      -21.0      9295.4       50.2

The metrics check passes (tile utilization 54.2%; SLVT 0.5% of the tile,
12.2% of the top's 42,659 cells, 1.3% of the whole block's 619,779; every
channel within 12 um; the tap update loop at 9 cycles), and the clock group
check fails::

    FAIL clock-groups 6 group skews over 45.5 ps: port u_port_in 75.8 ps at SS, port u_port_in 72.9 ps at FF,
    top 68.5 ps at SS, top 80.9 ps at FF, transport 84.8 ps at SS, transport 81.3 ps at FF
