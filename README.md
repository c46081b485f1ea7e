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
north-east, routed twice, with one router marker left (run `top-r16`, on the
routes of `top-r14`).
The routed tile is in `doc/images/aeq_tile_routed.png`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, and it is released with open items: the
design is **not signed off**. The tile signs off on both kits; the top does
not sign off on the frozen kit, and its kit-update ECO has not run. Every
open item stands in `signoff/pending` and under Open below.

The runs behind it, all in one build folder on one machine:

* tile, frozen kit: run `tile-r6` (`make NUM_CORES=8 tile-final
  tile-final-report` at `e0740ad`), equal to `tile-r3` in every reported
  figure; `signoff run signoff/aeq_tile.toml --record` gives SIGNOFF PASS
  (27 checks), and `signoff run signoff/aeq_tile.toml --release --out
  build/signoff/aeq_tile_release` gives SIGNOFF PASS (28 checks), its figures equal to the record.
* tile, updated kit: run `tile-eco-r6` (`make kit-update tile-eco
  tile-eco-views` on `tile-r6`), equal to `tile-eco-r3`; `signoff run
  signoff/aeq_tile_eco.toml --release` gives SIGNOFF PASS (30 checks), its figures equal to the record.
* top, frozen kit: run `top-r12` (`runs/aeq_top_r12.rst`): the first route
  of `top-r11`, the repair on its parasitics, a second route of the whole
  die, the trim and the final stage; `signoff run signoff/aeq.toml --record
  -j 8` ends `SIGNOFF OPEN aeq (not signed off)`: 23 checks pass, and routing, DRC, LVS, slack, clocks and electrical are open, each on the pending list. No release run was made on the top: a release run
  compares with the record and needs a run of its own, and the top's
  sign-off takes about two and a half hours, most of it DRC.
* own checks: `make own-checks` on `tile-r6` and `top-r12` pass scan shift, the four-state reset simulation and the metrics, and fail flat timing and the clock-group report.
* hand-off views of the frozen kit: `make handoff-frozen` wrote both levels' views; the updated-kit set (`make handoff-updated`) waits on the top's ECO.

The top's figures come from `make -o build/aeq/route.odb -o
build/aeq/route.spef TOP_TRIM_INPUT=post_route top-final` on the first
route of `top-r11`. The flow's defaults have changed since, and have not
run to the end: the second route makes its strap-end obstructions before
`pin_access` and routes the worst nets first, and the trim takes its input
from `post_route_fix`, which clears any marker left. Run `top-r13`
(`runs/aeq_top_r12.rst`) ran the changed second route on `top-r12`'s
repair: it ended with no router marker, so the strap-end obstructions cure
the shorts, but one more Y relay input took a detour (-279.6 ps at SS,
-52.7 ps at FF; the next path -31.1 ps). It has no sign-off run, and the
release keeps `top-r12`.

## Since release 1.0

The best tops since the release, each with its run record:

* frozen kit, run `top-r14` (`runs/aeq_top_r14.rst`, scripts of `b1ba461`):
  the first route of `top-r11`, the port registers' delay chains set on its
  parasitics, the repair, a second route of the whole die that keeps the
  straight tap relay wires, the trim with hold by Vt swaps. `signoff run
  signoff/aeq.toml --record` on it ends `SIGNOFF FAIL aeq (not signed
  off)`: 23 checks pass, DRC, LVS and port skew among them; routing (one
  M7 spacing fault), slack (setup -38.2 ps at SS on 9 tap-update endpoints,
  hold -0.66 ps at FF at one scan input) and electrical (62 slew pins) are
  open. `runs/signoff.csv` holds that run for `aeq`.
* frozen kit, run `top-r16` (the same routes, useful skew by Vt swaps on the
  delay chains, scripts of `d2e0f56`): -22.4 ps of setup and +0.8 ps of hold
  in its final report; sign-off's timing checks alone on it (`--only
  lock,slack,clocks,electrical`, no record) read setup -22.4 ps on 9
  endpoints, hold -0.435 ps at the same scan input and the same 62 slew
  pins; clocks pass. The whole `signoff run signoff/aeq.toml --record -j
  12` on it then ended `SIGNOFF OPEN aeq (not signed off): 26 passed; open:
  routing, slack, electrical`, every failure on the pending list (setup
  -22.4 ps at SS on 9 endpoints, hold -0.435 ps at FF at `scan_in[1]`, 62
  slew pins, the one M7 fault). `runs/signoff.csv` now holds this run for
  `aeq`. `build/aeq` holds it, and the own checks below ran on it.
* frozen kit, run `top-r17` (`runs/aeq_top_r17.rst`, scripts of `dae48be`):
  a closure ECO on `top-r16`'s database, with repeaters on the routed paths
  of the 106 detoured nets over the slew bound, sizing and hold buffers, and
  a route of the 795 changed nets among the kept wires. That route had 8,495
  markers after its first pass, shorts on M4 and M6 in the channels, and
  was stopped; the stage stays in the flow off by default (`TOP_CLOSE=1`).
* updated kit, run `top-eco-r14` (`doc/kit_update.rst`): the top's ECO on
  `top-r14` to GDS, no banned instance, no router marker, setup -131.8 ps
  at SS on 2 endpoints (one detoured X tap net into `u_tile_x0`), hold
  +3.3 ps at FF; `make top-eco-check` passes. Its first sign-off run was cut
  off by a machine restart; the second (`signoff run signoff/aeq_eco.toml
  --record`, `doc/kit_update.rst`) ends `SIGNOFF FAIL aeq_eco (not signed
  off)`: 26 checks pass, DRC, LVS, macros and routing among them; ir fails
  (2.306% VDD, 2.553% VSS against 2.25%, since the ECO tiles draw 18% more
  on the same grid), and slack, electrical and the cell-count goal are open.
  `runs/signoff.csv` holds that run for `aeq_eco`.
  `make handoff-updated` wrote both levels' updated-kit views from
  `tile-eco-r6` and `top-eco-r14` under `build/handoff/LEVEL/updated`.

All the top's slew misses and its worst setup paths share one cause: the
channels' horizontal layers M4 and M6 are full (1,354 global-route
overflows in `top-r14`'s second route), so nets from one channel to the next
cannot climb to M7 over the tile and go round it through a vertical channel
(300 to 470 um of route between pins 100 to 130 um apart). Post-route stages
cannot add those tracks; the next step is the placement of the relay cells
and the channel traffic, which needs a new top placement and both routes.

`make signoff` from a clean checkout has not been run end to end: at this
machine's speed the two levels, both ECOs and four sign-off runs take more
than one session. The figures above come from the stages run one by one,
as each run record says.

## Targets and results

Frozen kit: the tile from `tile-r6` (= `tile-r3`) and its sign-off run,
the top from `top-r14` and its sign-off run (scripts of `b1ba461`), with
`top-r16`'s figures where a cell names it; `top-r16`'s own sign-off run,
written by `--record` into `runs/signoff.csv`, reads the same figures
except setup and hold, which it improves. Updated kit: the tile's ECO `tile-eco-r6` (= `tile-eco-r3`) and
its sign-off run, and the top's ECO `top-eco-r14` (its flow report and its
sign-off run in `doc/kit_update.rst`). Bench figures come from sign-off's
bench at the commit of this README. `runs/runs.rst` lists every run.

| target | specification | frozen kit | updated kit (ECO) | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | tile +4.8 ps setup, signed off; top -38.2 ps on 9 tap-update endpoints (TNS -0.13 ns), `top-r16` -22.4 ps on the same 9 (TNS -0.07 ns); flat timing across the hierarchy on `top-r16` -137.7 ps (own check) | tile +6.9 ps, signed off; top -131.8 ps on 2 endpoints (a detoured X tap net; TNS -0.15 ns) | `tile-r6`, `top-r14`, `top-r16`, `tile-eco-r6`, `top-eco-r14` |
| fabric clock | 400 MHz | top: hclk met at every corner (the misses are all on clk) | top: hclk met (the misses are on clk) | `top-r14` and `top-eco-r14` sign-off `slack` |
| hold | 8 ps uncertainty | tile +11.8 ps at FF, signed off; top -0.66 ps at FF at one scan input (`scan_in[1]` into `u_tile_x0`), in both modes; `top-r16` -0.435 ps at the same pin | tile +10.9 ps at FF, signed off; top +3.3 ps at FF by the flow's report | `tile-r6`, `top-r14`, `top-r16`, `tile-eco-r6`, `top-eco-r14` |
| throughput | 4 symbols per cycle | 4.0 symbols per cycle and polarization (`bench_symbols_per_cycle`) | 4 (the ECO tile's sign-off bench) | sign-off `bench` |
| tap update loop | at most 10 core cycles | 9, by an RTL assertion in every bench run and counted in the netlists | not measured | bench, `make check-metrics` |
| SLVT share | at most 28% of cells | tile 0.5%, top 23.3% (`top-r16`) | tile 0.6%, top 21.6% | `make check-metrics` (`top-r12`), final reports, `eco/report.tcl` |
| partition utilization | 54% (routed) | 54.2% routed | 65.4%: the ECO keeps the outline and the full-drive cells add 25% of cell area (`signoff/pending`) | `tile-r3`, `tile-eco-r3` |
| top channels | at most 12 um wide | 11.880 um (H), 11.340 um (H1 east of V0), 11.928 and 12.000 um (V0, V1) | unchanged | `make check-metrics` |
| outline | bounding box at most 232,400 um2 (locked goal) | 524.016 x 437.400 um = 229,205 um2 | unchanged | sign-off `goals` |
| size | about 26,000 cells a tile, 15,000 top (locked 52,000 and 30,000) | tile 72,140 routed; top 42,712 routed | tile 77,463 (8,603 added, 3,282 removed, 49,305 resized); top 49,591 (8,604 added, 8,814 removed, 18,348 resized); no banned cell in either | `tile-r6`, `top-r14`, `tile-eco-r6`, `top-eco-r14` |
| slew | Liberty limits (320 ps) | tile met, signed off; top 62 pins over at SS, worst 1.179 ns (routes round a tile) | tile met; top 49 pins over, worst 1.246 ns | `top-r14`, `top-eco-r14` sign-off `electrical` |
| static IR drop | tile 0.75%, top 2.25% | tile within its limit, signed off; top 1.954% on VDD and 2.164% on VSS with the 780 and 810 bumps as sources, passed | tile within its limit, signed off; top 2.306% on VDD and 2.553% on VSS, failed | sign-off `ir` (`top-r14`, `top-eco-r14`) |
| power | | tile 34.97 mW; whole block 304.7 mW (each tile at the 34.97 mW of its own run), on the bench workload at 1.1 GHz | tile 41.3 mW; whole block 357.2 mW | sign-off `power` (`tile-r6`, `top-r14`, `tile-eco-r6`, `top-eco-r14`) |
| bench coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 16 of 20 | the same run | sign-off `mutants` |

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
  error-saturation mutant is killed by the `saturation` run; the four
  control survivors are reasoned out in `runs/bench.rst`.
* The tile at 54.2% utilization (outline 166.320 x 97.200 um), routed with
  no marker, hold margin 11.8 ps: `signoff run signoff/aeq_tile.toml
  --record` gives SIGNOFF PASS (27 checks) on `tile-r3` and on its rebuilds
  `tile-r4`, `tile-r5` and `tile-r6`, each from an empty build folder.
* Kit-update ECO of the tile: `make kit-update tile-eco tile-eco-views`
  replaces all 52,467 banned instances, closes at +6.9 ps of setup at SS and
  +10.9 ps of hold at FF on the updated kit, and `signoff run
  signoff/aeq_tile_eco.toml` gives SIGNOFF PASS (29 checks) (`tile-eco-r3`,
  rebuilt as `tile-eco-r4` and `tile-eco-r6`). `make kit-update-check
  tile-eco-check` passes on `tile-eco-r6` (183 banned cells, none in the
  usable set; 8,603 instances added, 3,282 removed, 49,305 resized; no
  banned instance; both SRAMs in place). The cost is in
  `doc/kit_update.rst`.
* The top's floorplan redesigned from the data flow (`doc/floorplan.rst`):
  the south leg's traffic split between H0 and H1, a track budget per cut
  that the flow checks (`flow/aeq/track_budget.tcl`), the tile abstract and
  M7 edge blockages that keep top wires out of the tiles, a planned scan
  enable tree, port buffers, and a clock tree built from groups with its
  root in TOP. Runs `top-r4` and `top-r5` routed with no router marker.
* The top's static drop with M8 and M9 pairs every 5.4 um, M5 pairs every
  6.4 um and bumps fed on every strap under their pad (1.954% VDD, 2.164%
  VSS in `top-r14`'s sign-off run, against 2.25%).
* DRC, LVS and port skew of the top pass in `top-r14`'s sign-off run: the
  strap-end obstructions made before `pin_access` cured the M7 shorts, and
  the port registers' delay chains set on the first route's parasitics
  (`port_clock_balance.tcl`) brought the worst port deviation from 48.9 to
  22.0 ps.
* Hold at the sample input registers: the repair on the first route's
  parasitics (`post_repair.tcl`) mends the 216 endpoints of `top-r11`
  (-28.5 ps at FF); `top-r14` misses hold at one scan input only, by
  0.66 ps.
* Hand-off views of the frozen kit: `make handoff-frozen` writes GDS, LEF,
  Liberty per corner, netlist, SPEF and SDC per mode of both levels under
  `build/handoff/LEVEL/frozen` (`doc/integration.rst`).
* CI (`make ci`): 8 steps, passed on a clean clone with an empty HOME.

Open:

* **Not signed off: the top**, on either kit. On `top-r16` the recorded
  run ends `SIGNOFF OPEN` with routing, slack and electrical open (26
  passed). On `top-r14`, `signoff run
  signoff/aeq.toml --record -j 8` ends `SIGNOFF FAIL aeq (not signed off)`:
  23 checks pass (DRC, LVS, port skew, static drop 1.954%/2.164%, power,
  macros, grid, parasitics, constraints, exceptions, SDC among them), and
  three stay open, each in `signoff/pending` with its cause:
  * slack: setup -38.2 ps at SS on 9 endpoints inside the X tap update
    (`partial_carry_q[26]` to `acc_q[140]` over 24 SLVT cells); hold
    -0.66 ps at FF at `scan_in[1]` into `u_tile_x0`; `top-r16` -22.4 ps
    and -0.435 ps;
  * electrical: 62 pins over the 320 ps slew limit, 58 of them at the ends
    of routes that go round a tile (see Since release 1.0), 3 clock rib
    inputs on `clk_root` (390 ps);
  * routing: one M7 spacing fault between `net2064`, a kept relay wire, and
    VDD at (229.75, 206.95) um. `route_fix.tcl` routes the nets of the
    last markers again; the closure stage that would have done so was
    stopped (`top-r17`).
* The top's kit-update ECO `top-eco-r14` misses setup by 131.8 ps at SS on
  2 endpoints (a detoured X tap net), the slew limit on 49 pins and the
  static drop limit (2.306%/2.553% against 2.25%), and adds 8,604 cells
  against the project's own goal of 8,000 (`signoff/pending`,
  `doc/kit_update.rst`). On both ECO levels (`make own-checks-eco`) scan
  shift and the four-state reset simulation pass; flat timing fails
  (-388.6 ps at SS into `u_tile_x0/tap_data_q[100]`, the same detoured
  net, and -48.7 ps of hold at FF), the clock-group report fails (TOP
  94.6/102.7 ps, transport 106.8/102.2 ps) and the metrics fail on the ECO
  tile's utilization alone (`runs/own_checks.rst`).
* Own checks on `tile-r6` and `top-r16`: flat timing fails (setup
  -137.7 ps at SS from `u_tile_y3/tap_data_q[77]` into the scan input of
  `u_xport_tap_x/q[28]`, and -96.3 ps at the sample input registers; hold
  -40.7 ps at SS and -45.1 ps at FF at the `out_data` ports against the
  SDC's output delays, -28.9 ps at FF into `u_tile_y1`'s window registers);
  its run reads 4,393 drivers without parasitics, which the check does not
  fail on and which have not been traced. The clock-group report fails:
  TOP registers 85.4/92.6 ps and transport registers 99.4/94.4 ps at SS/FF
  against 45.5 ps; the sample input registers are within it. Scan shift,
  the four-state reset simulation and the metrics last ran on `top-r12`
  and passed.
* The ECO tile stands at 65.4% utilization against the specification's
  54% (`signoff/pending`, `eco_utilization`).
* `make signoff` from a clean checkout has not been run end to end, and no
  release run was made on the top.
* Cell counts are about 2.6 times the plan's estimates (the ASAP7 cells that
  ABC's area script maps to are small); synthesis is within 1.5 times the
  locked limits.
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
