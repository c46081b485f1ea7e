# Calabar-AEQ

Calabar-AEQ is the radius-directed 2x2 adaptive polarization demultiplexer of
one 4.4 GBd subcarrier of a metro coherent DSP. It takes four symbols per
core cycle at 1.1 GHz (256-bit beats of 8-bit I/Q, two samples per symbol per
polarization), equalizes them with two complex FIRs per output polarization,
and adapts the taps once per 256-cycle block from a radius-directed error with
an adaptive step. The kit is ASAP7. The top `aeq` holds the window
distribution, the tap update, the AHB-Lite registers and the clock-domain
crossings; the partition `aeq_tile`, one per symbol lane and output
polarization, is hardened once and placed eight times, with two
`fakeram_256x64` SRAMs each.

![routed top](doc/images/aeq_routed.png)

The top with its eight tiles and the carrier-recovery notch in the
north-east, detail-routed with seven router markers left (run `top-r11`).
The routed tile (run `tile-r3`) is in `doc/images/aeq_tile_routed.png`.

## Targets and results

Frozen-kit figures come from run `tile-r3` (flow `b0ee23a`, RTL `f0016b7`)
and its sign-off run, which signed off, and from run `top-r9` (RTL
`f0016b7`; placement and first route with the flow of `a780b64`, the
post-route stages with that of `8ca9d86`, the final database with this
commit's `make TOP_TRIM_INPUT=post_route build/aeq/6_final.odb`) and its
sign-off run (`signoff run signoff/aeq.toml --record`, the top's row of
`runs/signoff.csv`), with `top-r6` where named (`runs/aeq_top_r6.rst`; its
databases are gone). Own checks come from `make own-checks` on `tile-r3`
with `top-r6` or `top-r9` as named. The tile was rebuilt from an empty
build folder at `c220f42` (run `tile-r4`) and again on a replaced machine
at `02a2766` (run `tile-r5`, `runs/aeq_tile_r5.rst`); both equal `tile-r3`
in every reported figure and signed off again. The databases of `top-r9`
were lost with that machine's build folder; its figures stand from its
records. Run `top-r11` (`runs/aeq_top_r11.rst`) rebuilt the whole design
on another replaced machine at `24aba70` (the tile as run `tile-r6`, equal
to `tile-r3`), took the top's final database from its first detailed route
(`make TOP_TRIM_INPUT=route top-final`), and ran `signoff run
signoff/aeq.toml --record -j 6` and `make own-checks` on it; the top's
figures below are that run's where it is named. Updated-kit figures come from the
kit-update ECO of the tile, run `tile-eco-r3` (scripts of `d106623`), and
its sign-off run, which signed off; its rebuild on `tile-r4` (run
`tile-eco-r4`) equals it and signed off again. The top's ECO has not gone
past its swap stage. Bench figures come from the bench at the commit of this
README. `runs/runs.rst` lists every run. The design is not signed off: the
top misses setup and hold inside its tap update, slew on long nets, port
skew, and five clock nets are open (see Open).

| target | specification | frozen kit | updated kit (ECO) | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | tile +4.8 ps setup at SS, signed off; top -163.7 ps at SS on 3 endpoints, the worst over one detoured tap net with 2.1 ns of slew (TNS -0.20 ns; `top-r9`: -62.3 ps on 66 endpoints; `top-r6`: +7.3 ps); flat timing of `top-r11` -748.7 ps into the tiles on that net | tile +6.9 ps, signed off; top not run | `tile-r3`, `top-r11`, `top-r9`, `top-r6`, `tile-eco-r3` |
| fabric clock | 400 MHz | top: hclk setup and hold met at every corner (the misses of `top-r11` and `top-r9` are all on clk) | top not run | `top-r11` sign-off `slack` |
| hold | 8 ps uncertainty | tile +11.8 ps at FF, signed off; top -28.5 ps at FF on 216 endpoints at the sample input registers, and -8.1 ps at SS on one, in both modes (`top-r9`: -16.6 ps on 4; `top-r6`: -15.1 ps on one) | tile +10.9 ps at FF, signed off | `tile-r3`, `top-r11`, `tile-eco-r3` |
| throughput | 4 symbols per cycle | 4.0 symbols per cycle and polarization (`bench_symbols_per_cycle`) | 4 (the ECO tile's sign-off bench) | bench run `test=workload` |
| tap update loop | at most 10 core cycles | 9, by an RTL assertion in every bench run and counted in the netlists | not measured | bench, `make check-metrics` |
| SLVT share | at most 28% of cells | tile 0.5%, top 21.1%, whole block 1.9% (`top-r11`, 1,087 Vt swaps from its first route; 12.2% and 1.3% in `top-r9`) | tile 0.6% | `make check-metrics`, `eco/report.tcl` |
| partition utilization | 54% (routed) | 54.2% routed | 65.4%: the ECO keeps the outline and the full-drive cells add 25% of cell area (`signoff/pending`) | `tile-r3`, `tile-eco-r3` |
| top channels | at most 12 um wide | 11.880 um (H), 11.340 um (H1 east of V0), 11.928 and 12.000 um (V0, V1) | unchanged | `make check-metrics` on `top-r9` |
| outline | bounding box at most 232,400 um2 (locked goal) | 524.016 x 437.400 um = 229,205 um2 | unchanged | sign-off `goals` |
| size | about 26,000 cells a tile, 15,000 top (locked 52,000 and 30,000) | tile 72,140 routed; top 41,932 routed (`top-r11`; 42,659 in `top-r9`) | tile 77,461 (8,603 added, 3,282 removed, 49,305 resized; no banned cell) | `tile-r3`, `top-r9`, `tile-eco-r3` |
| static IR drop | tile 0.75%, top 2.25% | tile within its limit, signed off; top 1.95% on VDD and 2.16% on VSS, at tiles, passed (`top-r9` and `top-r6`; `top-r11` read 1.75% and 1.92% without the tiles' power, since no tile sign-off run was in its build folder; `top-r5`, with a sparser mesh: 4.21%) | tile within its limit, signed off | sign-off `ir`, `top-r9` |
| power | | tile 34.97 mW, whole block 304.3 mW (each tile at the figure of its own run), on the bench workload at 1.1 GHz | tile 41.3 mW | sign-off `power`, `tile-r3`, `top-r6`, `tile-eco-r3` |
| bench coverage | 90% lines and branches | 100% and 100% | 100% and 100% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 16 of 20 | the same run | `signoff --only mutants` |

## RTL freeze

The RTL was frozen at commit `6d0d56d`. Later changes need a reason from a
report, a review or a failing test. One change since: `f0016b7` makes the
tap update's accumulators packed arrays, because sign-off's `rtl` check
paired 464 of the top's accumulator registers wrongly by name. The top's
outline is an L in a bounding box of 524.016 x 437.400 um (229,205 um2,
which sign-off reports as `die_area_um2`), whose north-east quarter is cut
away; the L itself covers 171,904 um2. No pipeline stage was added for the
new floorplan.

## Status

Closed:

* Specification, interface, floorplan and integration notes in `doc/`, and
  the review table with the findings of the plan's reviews, the latest for
  the changed top floorplan (`doc/design_review.rst`, findings 19 to 29).
* Reference model, vectors and a self-checking bench of twelve runs; all
  pass, with 100% line and branch coverage and the mutant bars met. The
  error-saturation mutant is now killed by the `saturation` run; the four
  control survivors are reasoned out in `runs/bench.rst`.
* The tile at 54.2% utilization (outline 166.320 x 97.200 um), routed with
  no marker, hold margin 12 ps: `signoff run signoff/aeq_tile.toml --record`
  gives SIGNOFF PASS (27 checks) on run `tile-r3` (`runs/aeq_tile_r3.rst`).
* The top's floorplan redesigned from the data flow (`doc/floorplan.rst`):
  the south leg's traffic split between H0 and H1, a track budget per cut
  that the flow checks (`flow/aeq/track_budget.tcl`), the tile abstract and
  M7 edge blockages that keep top wires out of the tiles, a planned scan
  enable tree, port buffers, and a clock tree built from groups with its
  root in TOP. Runs `top-r4` and `top-r5` routed with no router marker
  (`runs/aeq_top_r4.rst`, `runs/aeq_top_r5.rst`). The sign-off of `top-r5`
  passed 24 checks, among them DRC, LVS, clocks (port skew and clock
  slew), grid, power, goals (the outline), placement, equivalence, RTL
  match, crossings, bench, coverage and mutants.
* Own checks on `tile-r3` and `top-r9`: scan shift through every chain of
  both levels (tile 4 x 1,510 flops, top 13,359 to 13,360 and 771) and the
  four-state reset simulation on the RTL and the top's netlist, and the
  metrics (tile utilization 54.2%, SLVT 0.5% tile, 12.2% top, 1.3% whole
  block, channel widths, the tap update loop at 9 cycles) pass; flat timing
  and the clock groups fail (see Open).
* Own checks on `tile-r3` and `top-r6`: scan shift through every chain of
  both levels, the four-state reset simulation and the metrics (tile
  utilization, SLVT shares, channel widths, the tap update loop) pass
  (`runs/own_checks.rst`); flat timing and the clock group report fail (see
  Open). Each check was seen to fail on a bad input.
* The top's static drop: with M8 and M9 pairs every 5.4 um, M5 pairs every
  6.4 um and bumps fed on every strap under their pad, sign-off's drop
  check passes on `top-r6` (1.95% VDD, 2.16% VSS; 4.21% in `top-r5`).
* Kit-update ECO of the tile: `make kit-update tile-eco tile-eco-views`
  on the signed-off tile of `tile-r3` (run `tile-eco-r3`) replaces all
  52,467 banned instances, closes at +6.9 ps of setup at SS and +10.9 ps
  of hold at FF on the updated kit, and `signoff run
  signoff/aeq_tile_eco.toml --record` gives SIGNOFF PASS (29 checks). The
  cost per level is in `doc/kit_update.rst`, the run in
  `runs/aeq_tile_eco_r3.rst`.
* A post-route trim stage at both levels: Vt swaps alone on the extracted
  parasitics, for the last setup misses and for pins near the slew limit,
  made on the routed database so that no wire changes.
* `make tile-final`, `make kit-update tile-eco tile-eco-views` and both
  tile sign-offs rebuilt from an empty build folder give the figures of
  `tile-r3` and `tile-eco-r3` again, with SIGNOFF PASS on both (runs
  `tile-r4`, `tile-eco-r4`): the tile level is reproducible from committed
  files.
* CI (`make ci`): 8 steps passed, 0 failed, from a clean clone of
  `c220f42` with an empty HOME, in 19.2 minutes on 6 cores (`CI_CORES=6`)
  beside a tile run on 8 threads (11.0 minutes alone, at `3a9f7b5`).

Open:

* Not signed off. `signoff run signoff/aeq.toml --record -j 6` on
  `top-r11` (final database from the first detailed route, trimmed by Vt
  swaps): setup misses by 163.7 ps at SS on 3 endpoints (one detoured tap
  net into `u_tile_x0`, 119 fF and 2.1 ns of slew) and hold by 28.5 ps at FF
  on 216 endpoints (the sample input registers, from `in_data`); 44 pins are
  over the slew limit (worst 1.18 ns, at a Y tap relay's input); port skew
  is 48.75 ps at FF (met at SS and TT); and the route left 7 M7 markers to
  VDD at y = 206.94 um, which LVS reads as one short (VDD to three nets).
  Lock, size, design, structure, bench, equivalence, coverage, crossings,
  gate simulation, RTL match, mutants, placement, grid, power, static drop
  (1.75% VDD, 1.92% VSS), corners, macros, exceptions and SDC pass
  (power and drop without the tiles' power, since no tile sign-off run was
  in the build folder; `levels` fails for the same reason). DRC ran on 467
  of 2,332 windows in 8,997 s and fails on 10 M7.AUX.3 markers ('M7 may
  not bend') at the router's markers at y = 206.94 um. The
  parasitics check's own items pass (the five open clock nets of `top-r9`
  are gone); it reads FAIL only because its pending row had nothing left to
  fail, and that row is now removed. The run ends
  `SIGNOFF FAIL aeq (not signed off): 21 passed; failed: drc, lvs,
  parasitics, levels; open: routing, slack, clocks, electrical`. Each
  miss stands in `signoff/pending` with its cause
  (`runs/aeq_top_r11.rst`).
* Why `top-r11` stops at its first route: on a machine of this speed, the
  post-route stages of `top-r9` (repair, a second route of the whole die,
  sizing and the route among kept wires) take over four hours and do not
  fit in one session with the sign-off. The flow now takes the last repair
  straight from the first route (`make TOP_POST_ECO_INPUT=route
  build/aeq/post_fix.odb`, then `make TOP_POST_ECO_INPUT=route top-final`),
  and that repair now buffers for slew first; on `top-r11` it estimates
  +2.9 ps at SS and -7.4 ps of hold at FF, with 3,766 nets to route among
  the kept wires. That route was running at this README's commit; no
  figure of its result stands.
* How `top-r9` was finished: the route of the whole die again after the
  repair on the first routes' parasitics took 134 minutes (3 markers, all
  M7 shorts to VDD at the north end of the channel straps at H1) and read
  -64.6 ps at SS. The last sizing and hold repair (estimate +2.6 ps and
  +5.2 ps) needs a route among the kept wires, whose first marker pass had
  not ended after 93 minutes; it was stopped, and the final database was
  made from the die as routed again, trimmed by Vt swaps alone
  (`TOP_TRIM_INPUT=post_route`, new). `make signoff` with the defaults
  takes the route among kept wires, so it does not rebuild this database
  as it stands.
* The open clock nets of `top-r9`: its post-route stage kept the clock
  nets' wires, but the repair before it resized flops whose clock pins then
  moved. `flow/aeq/post_repair.tcl` now removes the wires of every clock
  net whose pins changed; `top-r11` has no repair between routes and no
  open net, so that fix has still not run.
* The cause behind the timing, slew and hold misses of `top-r5` to
  `top-r9` is congestion over the near upper Y tile (`u_tile_y0`), which
  every net between H0 and H1 under TOP must cross on M7 (`top-r9`: 2,547
  overflows at global route after spreading the Y tap register; 4,430 in
  `top-r6`). Seven global-route trials
  (`runs/aeq_top_r9.rst`) give each tap bit relay buffers in the other
  row's channel at its register's x (`TOP_Y_TAP_RELAY=1`, and for the X
  column `TOP_X_TAP_RELAY=1`) and pass the router's critical-net option
  (`TOP_GRT_CRITICAL=10`): overflow fell to 508 to 1,008 and the worst
  slack at global route from -367.0 to -108 to -118 ps, the rest of the
  misses lying inside TOP's tap update. Two trials lost a clock net to a
  detour at global route where the relays' crossings took the M7 tracks
  beside the clock spine; the relay spread now leaves 16 um around it. The
  Y relays with the critical-net option (681 overflows, -117.6 ps) went to
  detailed routing beside the sign-off run and the flat timing check, and
  the kernel ended that route for want of memory after 32 minutes (22 GB,
  iteration 0 at 80%); it runs next, on its own.
  These two switches are the flow's defaults since `37dd2f6`: run
  `top-r10` (`runs/aeq_top_r10.rst`) repeats that trial's global route
  exactly (681 overflows, -117.6 ps at SS, hold -21.4 ps at FF), and its
  detailed route had not ended at this README's commit, so no routed
  figure of the relay placement stands yet.
  No placement has met the plan's gate (no overflow, setup within 45 ps).
* Port skew passed in `top-r5` (38.5 ps). `top-r11` reads 48.75 ps at FF
  (`u_port_in/q[44]`, 100 of 421 port registers over) and meets it at SS
  and TT (`top-r9`: 48.9 ps at SS, 57.3 ps at FF); the sample input
  registers' own clock group spreads, which the tree design has to balance.
* Flat timing fails: `top-r11` with the tile of `tile-r6` reads -748.7 ps
  of setup into the tiles at SS, on the detoured tap net, and -51.8 ps of
  hold at SS, -48.5 ps at FF (-53.3 ps in shift) (`top-r9`: -452.0 ps,
  -42.1 ps; `top-r6`: -470.9 ps, -57.6 ps).
* The clock groups spread more than 45.5 ps in the TOP, transport and
  sample input registers (`signoff/pending`, `clock_groups`): in `top-r11`
  46.9 ps (SS) and 57.0 ps (FF) in `u_port_in`, 86.3 and 94.6 ps in TOP,
  94.9 and 90.3 ps in the transport registers (`top-r9`: 75.8/72.9,
  68.5/80.9, 84.8/81.3 ps).
* Kit-update ECO of the top: it was started on `top-r6` (swap, a route of
  the whole top with the clock nets kept, repair, a second route), and no
  stage of it finished before that database was lost with its build folder.
  It has not run on `top-r9`: its two routes of the whole top take over two
  hours each on this die, and they have not yet run beside the frozen
  top's route and sign-off. No figure of it stands here. Each of its route stages needs a session of about 32 GB. The own checks on the ECO levels
  (`make own-checks-eco`) need it; on the tile alone the scan shift check
  passes. The ECO tile stands at 65.4% utilization against the
  specification's 54% (`signoff/pending`, `eco_utilization`).
* `make handoff` and release 1.0 have not run.
* Cell counts are about 2.6 times the plan's estimates (the ASAP7 cells that
  ABC's area script maps to are small); synthesis is within 1.5 times the
  locked limits.
* `make signoff` from a clean checkout has not been run end to end.
* Five mutants survive the bench, within the bars (`runs/bench.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `tile/`, `top/` |
| `tb/`, `tests/cases/` | the self-checking testbench and the vectors that the reference model writes |
| `model/` | the bit-accurate reference model (Python) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages for both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design description of each level for `signoff` |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | CI, the floorplan and scan check, the own checks (`scripts/checks/`) and the channel use of a routed top (`scripts/analysis/`) |
| `eco/` | the kit-update scripts: the updated kit, its check, the ECO stages of both levels |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. `scripts/install_deps.sh` checks for them and installs the Python
package.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/aeq.toml --only lock,design,bench,coverage,mutants`,
the tile through synthesis, floorplan, power grid and global placement with
its constraint, macro, supply, floorplan and scan checks, the tile's views
and the top's synthesis, and `signoff run --early` on both levels.

`make signoff` builds both levels from the sources to GDS (`tile-final`,
`top-views`, `top-final`), then the kit-update ECO of both levels
(`kit-update`, `tile-eco`, `tile-eco-views`, `top-eco`), runs `signoff` on
all four configurations, the project's own checks on both kits
(`make own-checks`, `make own-checks-eco`), the ECO checks and
`make handoff`. It takes many hours.

Other targets: `make bench` (the twelve bench runs), `make vectors` (the
reference vectors), `make top-grt-paths` and `make top-routed-timing` (worst
paths and detoured nets of a globally routed top, timing of a routed one), `make tile-final tile-final-report`, `make top-place
top-report`, `make top-budget` (the track budget of the placed top), `make top-post-route top-trim`, `make top-regrid` (a routed top carried to a changed grid), `make own-checks` and
`make own-checks-selftest`, `make kit-update kit-update-check`, `make
tile-eco top-eco` (the kit-update ECO of each level), `make handoff` (the
hand-off views of both levels for both kits), and `make images`, which
reduces the layout pictures into `doc/images` with ImageMagick.
