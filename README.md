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
north-east, detail-routed with one router marker left (run `top-r6`). The
routed tile (run `tile-r3`) is in `doc/images/aeq_tile_routed.png`.

## Targets and results

Frozen-kit figures come from run `tile-r3` (flow `b0ee23a`, RTL `f0016b7`)
and its sign-off run, which signed off, and from run `top-r6` (flow
`29ee03f`, RTL `f0016b7`) and its sign-off run (`signoff run
signoff/aeq.toml --record`, the top's row of `runs/signoff.csv`), with
`top-r5` where named; own checks from `make own-checks` on `tile-r3` and
`top-r6`. The tile was rebuilt from an empty build folder at `c220f42` (run
`tile-r4`) and equals `tile-r3` in every reported figure, and signed off
again. Updated-kit figures come from the kit-update ECO of the tile, run
`tile-eco-r3` (scripts of `d106623`), and its sign-off run, which signed
off; its rebuild on `tile-r4` (run `tile-eco-r4`) equals it and signed off
again. The top's ECO has not gone past its swap stage. Bench figures come
from the bench at the commit of this README. `runs/runs.rst` lists every
run. The design is not signed off: the top misses hold on one endpoint,
slew on long nets, port skew and one routing spacing rule (see Open). Runs
`top-r7` and `top-r8` (post-route repeaters on the same placement) closed
worse and are recorded in `runs/`; `top-r6` is the best routed top that
reached sign-off. Its databases were in a build folder that no longer
exists; its figures stand in `runs/aeq_top_r6.rst` and `runs/signoff.csv`.
The top now being built is run `top-r9`, with a new placement of the Y tap
register (see Open).

| target | specification | frozen kit | updated kit (ECO) | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | tile +4.8 ps setup at SS, signed off; top +7.3 ps at SS, every corner met (`top-r5`: -89.6 ps); flat timing -470.9 ps into the tiles, on tap and window nets with 1.2 ns of slew | tile +6.9 ps, signed off; top not run | `tile-r3`, `top-r6`, `tile-eco-r3` |
| fabric clock | 400 MHz | top: hclk setup and hold met at every corner (the worst setup over both clocks is +7.3 ps) | top not run | `top-r6` sign-off `slack` |
| hold | 8 ps uncertainty | tile +11.8 ps at FF, signed off; top -15.1 ps at FF on one endpoint (the detoured tap net into `u_xport_tap_y/q[88]`), +4.2 ps in shift mode | tile +10.9 ps at FF, signed off | `tile-r3`, `top-r6`, `tile-eco-r3` |
| throughput | 4 symbols per cycle | 4.0 symbols per cycle and polarization (`bench_symbols_per_cycle`) | 4 (the ECO tile's sign-off bench) | bench run `test=workload` |
| tap update loop | at most 10 core cycles | 9, by an RTL assertion in every bench run and counted in the netlists | not measured | bench, `make check-metrics` |
| SLVT share | at most 28% of cells | tile 0.5%, top 12.8%, whole block 1.3% | tile 0.6% | `make check-metrics`, `eco/report.tcl` |
| partition utilization | 54% (routed) | 54.2% routed | 65.4%: the ECO keeps the outline and the full-drive cells add 25% of cell area (`signoff/pending`) | `tile-r3`, `tile-eco-r3` |
| top channels | at most 12 um wide | 11.880 um (H), 11.340 um (H1 east of V0), 11.928 and 12.000 um (V0, V1) | unchanged | `make check-metrics` on `top-r6` |
| outline | bounding box at most 232,400 um2 (locked goal) | 524.016 x 437.400 um = 229,205 um2 | unchanged | sign-off `goals` |
| size | about 26,000 cells a tile, 15,000 top (locked 52,000 and 30,000) | tile 72,140 routed; top 42,043 routed | tile 77,461 (8,603 added, 3,282 removed, 49,305 resized; no banned cell) | `tile-r3`, `top-r6`, `tile-eco-r3` |
| static IR drop | tile 0.75%, top 2.25% | tile within its limit, signed off; top 1.95% on VDD and 2.16% on VSS, at tiles (`top-r5`, with a sparser mesh: 4.21%) | tile within its limit, signed off | sign-off `ir`, `top-r6` |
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

* Not signed off. `signoff run signoff/aeq.toml --record` on `top-r6`:
  setup is met at every corner and the static drop passes (1.95% VDD,
  2.16% VSS); hold misses by 15.1 ps at FF on one endpoint, 96 pins are over
  the slew limit (worst 1.20 ns), port skew is 56.7 ps (45.45 ps allowed)
  and one M7 spacing fault is left at the end of a VDD strap. Each stands in
  `signoff/pending` with its cause (`runs/aeq_top_r6.rst`).
* The cause behind the timing, slew and hold misses is congestion under
  TOP: about 140 two-pin nets between H0 and H1 (the Y tap registers, the
  pin groups of `u_tile_y0` and `u_tile_y1` and the far column's registers,
  x = 215 to 250 um) cannot take the crossing over `u_tile_y0` and detour
  along H0, V1 and H1 for 360 to 690 um, and H0 and H1 between the Y
  columns are full on M4 and M6 (88% and 85% of the tracks,
  `scripts/analysis/channel_use.py`, `doc/floorplan.rst`). Global routing
  left 3,539 overflows in `top-r5` and 4,430 in `top-r6`. Three post-route
  attempts did not remove it: routing the repaired top again (`top-r6`),
  repeaters on the detoured routes after that route (`top-r7`: their nets,
  routed among the kept wires, detoured further, -1,851 ps) and before it
  (`top-r8`: 93 slew pins and -204.9 ps after the route, -77.5 ps after
  repair). The plan's gate before detailed routing (no overflow, setup
  within 45 ps) has not been met.
* Run `top-r9` (`runs/aeq_top_r9.rst`) found the crossing's main cause:
  the Y tap register stood at one point 5 um east of the Y tiles' tap pins,
  which lie within 8 um, so every tap bit crossed `u_tile_y0` on the same
  8 um of M7. Four placements were taken to global route on the tile of
  `tile-r4`: with each half of the register spread along its channel under
  TOP, overflow fell from 4,089 to 2,547 and SS TNS from -19.6 to -12.8 ns
  (worst slack unchanged at -367 ps); moving the near lower tile's
  registers into V0 made it worse (6,811). The spread placement is now the
  default and was detail-routed: 7 markers after 30 iterations, and on the
  extracted routes -389.5 ps of setup at SS (TNS -2.06 ns, into the X output
  registers and the far lower tile's window registers) and -50.2 ps of hold
  at FF (the sample input registers), worse than `top-r5`'s first route on
  the sparser grid (-89.6 ps, -26.7 ps). Repair buffers at the near upper
  tile's tap pins still feed the near lower tile through the same column
  (254 detoured nets at global route); that is the next placement fix. The
  post-route stages, sign-off and the top's ECO have not run on `top-r9`.
* Port skew passed in `top-r5`. In `top-r6` the post-route stage routed the
  clock nets again and the trim made the clock root buffer SLVT; both now
  leave the clock nets as built. Runs `top-r7` and `top-r8` kept the clock
  nets but did not reach sign-off, so no run has yet shown the skew.
* Flat timing fails (-470.9 ps setup into the tiles at SS, on the same long
  nets, and -57.6 ps hold).
* The clock groups spread more than 45.5 ps in the TOP, transport and
  sample input registers (`signoff/pending`, `clock_groups`; 100.2 ps in
  the transport registers of `top-r6`).
* Kit-update ECO of the top: it was started on `top-r6` (swap, a route of
  the whole top with the clock nets kept, repair, a second route), and no
  stage of it finished before that database was lost with its build folder;
  it runs next on the final database of `top-r9`. No figure of it stands
  here. Each of its route stages needs a session of about 32 GB. The own checks on the ECO levels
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
