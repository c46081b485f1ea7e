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
north-east, routed twice and then among kept wires after the closure's
sizing, with no router marker (run `top-r20`).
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

The top's RTL changed at `75aa326`: three reset crossings mended, each shown
by a case of the reset-crossing bench that fails on the RTL before it, and
`scan_en` timed in the shift mode (`runs/aeq_top_r18.rst`). It changed
again at `f058798`: the core takes a configuration or tap request only once
the fabric has seen the core reset, shown by the bench case
`core_reset_after_apply` (`runs/aeq_top_r19.rst`). The tile's RTL did not
change. Every top laid out before `f058798` holds earlier RTL, so its
figures are no longer the design's.

The current top, run `top-r20` (`runs/aeq_top_r20.rst`, RTL of
`f058798`, on `tile-r7`, scripts of `2eee70f`): run `top-r19`'s trimmed
database (the flow from the sources at `e331da8`: a first route with 17
markers, the repair on its parasitics, a second route of the whole die
with no marker, and the trim with the SLVT cap) taken through the closure
ECO, the Vt trim again, the skew stage and the final stage. The closure
sizes cells on the extracted parasitics (983 resized, 4 hold buffers) and
routes their 2,210 nets among the kept wires (0 markers); the skew stage
shifts the clocks of the delay chains by Vt swaps on their stages, as
planned over every pair of chains, then swaps cells a Vt faster on the
paths that still miss where hold has room. No other wire changes. Its
final report reads setup -5.0 ps at SS (TNS -0.02 ns, all on the X tap
update's step register) and hold +3.1 ps at FF, 42,715 cells and 27.0%
SLVT; its recorded sign-off run reads -4.97 ps on 7 endpoints and hold
+3.1 ps. Run `top-r19s` before it read -34.8 ps on 185 endpoints, and
`top-r16` -22.4 ps on 9.

The current ECO top, run `top-eco-r21` (`runs/aeq_top_r20.rst`): the
kit-update ECO of `top-r20` by `make top-eco` (swap with the repair cells
padded by two sites a side, two routes with no marker, trim, the skew
stage of `19bf6b9`, final). Its report reads setup +0.2 ps at SS and hold
+2.5 ps, 49,030 cells, 8,095 added; `make top-eco-check` passes against
`top-r20`, and its recorded sign-off run reads setup +5.0 ps and hold
+2.5 ps. The ECO top before it, `top-eco-r20`, was the ECO of
`top-r19` (`top-eco-r19b` with the skew stage of `19bf6b9`), and its
recorded sign-off run ended `SIGNOFF OPEN aeq_eco (not signed off): 26
passed; open: ir, electrical, constrained, goals` (setup +3.5 ps). Earlier
tries: the ECO of `top-r19s` (`top-eco-r19s`) routed one X tap net round
a tile and missed setup by 273 ps; `top-eco-r19b` missed by 5.2 ps on
sample-input port paths. The run records give the steps that made each.

The tops of the earlier RTL, each with its run record:

* frozen kit, run `top-r19s` (`runs/aeq_top_r19.rst`, RTL of `f058798`,
  whose trimmed routes `top-r20` starts from): its recorded sign-off run
  ended `SIGNOFF OPEN aeq (not signed off): 26 passed; open: slack,
  electrical, constrained` (setup -34.8 ps at SS on 185 tap-update
  endpoints, hold +3.2 ps, 61 slew pins).
* frozen kit, run `top-r18` (`runs/aeq_top_r18.rst`, RTL of `75aa326`):
  its recorded sign-off run ended `SIGNOFF OPEN aeq (not signed off): 26
  passed; open: slack, electrical, constrained` (setup -39.5 ps at SS on 47
  tap-update endpoints, hold -8.2 ps at FF at `scan_in[3]`, 47 slew pins).
* frozen kit, run `top-r14` (`runs/aeq_top_r14.rst`, scripts of `b1ba461`)
  and `top-r16` (its routes trimmed again, scripts of `d2e0f56`): `top-r16`'s
  recorded sign-off run ended `SIGNOFF OPEN aeq (not signed off): 26
  passed; open: routing, slack, electrical` (setup -22.4 ps at SS on 9
  tap-update endpoints, hold -0.435 ps at FF at `scan_in[1]`, 62 slew pins,
  one M7 fault).
* frozen kit, run `top-r17` (`runs/aeq_top_r17.rst`): a closure ECO on
  `top-r16`'s database with repeaters on the detoured nets, sizing and
  hold buffers, stopped at 8,495 markers in its route among the kept
  wires. The repeaters on detoured nets (`close_nets.tcl`, and
  `close.tcl` with `TOP_CLOSE_SLEW` above 0) stay in the tree, off by
  default, outside CI; they ran at `dae48be`. The closure by sizing alone
  is on by default at the frozen top since `2eee70f` (`top-r20`); at the
  ECO top it stays off (`TOP_ECO_CLOSE`).
* updated kit, run `top-eco-r14` (`doc/kit_update.rst`): the top's ECO on
  `top-r14`; its recorded sign-off run ended `SIGNOFF FAIL aeq_eco (not
  signed off)`: 26 checks pass, DRC, LVS, macros and routing among them;
  ir fails (2.306% VDD, 2.553% VSS against 2.25%), and slack (-131.8 ps),
  electrical (49 pins) and the cell-count goal are open. The ECO stages
  that ran there were those of `c8d90b6`.
* updated kit, run `top-eco-r18` (`runs/aeq_top_eco_r18.rst`): the top's
  ECO on `top-r18`, stopped in its first route at 114 to 121 markers, all
  but a few in one spot at the west edge, where the swap's hold buffers
  (928 in an 8 x 12 um window, in place of the frozen top's 256 banned
  `HB4xp67` hold cells) fill every site beside the sample inputs. A second
  try, with one free site a side for the cells that repair adds, was stopped
  in its second iteration to free the machine. Since `74969b3` those cells
  keep two free sites a side.

All the top's slew misses, and the worst setup paths of `top-r14` to
`top-r18`, share one cause: the
channels' horizontal layers M4 and M6 are full (1,076 global-route
overflows in `top-r18`'s second route, 1,354 in `top-r14`'s), so nets from
one channel to the next cannot climb to M7 over the tile and go round it
through a vertical channel (300 to 470 um of route between pins 100 to
130 um apart). Post-route stages cannot add those tracks; the next step is
the placement of the relay cells and the channel traffic, which needs a new
top placement and both routes.

`make signoff` from a clean checkout has not been run end to end. The
figures above come from the stages run one by one, as each run record says.

## Targets and results

Frozen kit: the tile from `tile-r7` (= `tile-r3`, `tile-r6`) and its
sign-off run, the top from `top-r20` (RTL of `f058798`) and its recorded
sign-off run. Updated kit: the tile's ECO `tile-eco-r7` (= `tile-eco-r6`)
and its recorded sign-off run (SIGNOFF PASS, 29 checks), the top's ECO
`top-eco-r21` and its recorded sign-off run. Bench figures
come from sign-off's bench at the commit of this README. `runs/runs.rst`
lists every run.

| target | specification | frozen kit | updated kit (ECO) | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | tile +4.8 ps setup, signed off; top -5.0 ps on 7 endpoints of the X step register (TNS -0.020 ns); flat timing across the hierarchy -78.4 ps (own check) | tile +6.9 ps, signed off; top +5.0 ps, met | `tile-r7`, `top-r20`, `tile-eco-r7`, `top-eco-r21` |
| fabric clock | 400 MHz | top: hclk met at every corner (the misses are all on clk) | top: hclk met | `top-r20` and `top-eco-r21` sign-off `slack` |
| hold | 8 ps uncertainty | tile +11.8 ps at FF, signed off; top met (+3.1 ps at FF), in both modes | tile +10.9 ps at FF, signed off; top met (+2.5 ps) in both modes | `tile-r7`, `top-r20`, `tile-eco-r7`, `top-eco-r21` |
| `scan_en` in shift | 20% of the shift period outside | timed in the shift mode against each domain; no path from it misses; its launch into the other domain is cut (`aeq:constrained:crossings/shift`) | the same SDC and the same cut (`aeq_eco:constrained:crossings/shift`) | `top-r20`, `top-eco-r21` sign-off `slack`, `constrained` |
| throughput | 4 symbols per cycle | 4.0 symbols per cycle and polarization (`bench_symbols_per_cycle`) | 4 (the ECO tile's sign-off bench) | sign-off `bench` |
| tap update loop | at most 10 core cycles | 9, by an RTL assertion in every bench run and counted in the netlists | not measured | bench, `make check-metrics` |
| SLVT share | at most 28% of cells | tile 0.5%, top 27.0% | tile 0.6%, top 25.1% | `make check-metrics` (`top-r20`), final reports, `eco/report.tcl` |
| partition utilization | 54% (routed) | 54.2% routed | 65.4%: the ECO keeps the outline and the full-drive cells add 25% of cell area (`signoff/pending`) | `tile-r7`, `tile-eco-r7` |
| top channels | at most 12 um wide | 11.880 um (H), 11.340 um (H1 east of V0), 11.928 and 12.000 um (V0, V1) | unchanged | `make check-metrics` |
| outline | bounding box at most 232,400 um2 (locked goal) | 524.016 x 437.400 um = 229,205 um2 | unchanged | sign-off `goals` |
| size | about 26,000 cells a tile, 15,000 top (locked 52,000 and 30,000) | tile 72,140 routed; top 42,715 routed | tile 77,461 (8,603 added, 3,282 removed, 49,305 resized); top 49,030 (8,095 added, over the ECO goal of 8,000); no banned cell in either | `tile-r7`, `top-r20`, `tile-eco-r7`, `top-eco-r21` |
| slew | Liberty limits (320 ps) | tile met, signed off; top 58 pins over at SS, worst 1.375 ns (routes round a tile) | tile met; top 61 pins over at SS, worst 1.034 ns (routes round a tile) | `top-r20`, `top-eco-r21` sign-off `electrical` |
| static IR drop | tile 0.75%, top 2.25% | tile within its limit, signed off; top 1.95% on VDD and 2.16% on VSS, passed | tile within its limit, signed off; top 2.306% on VDD and 2.553% on VSS, failed | sign-off `ir` (`top-r20`, `top-eco-r21`) |
| power | | tile 34.97 mW; whole block 304.8 mW (each tile at the 34.97 mW of its own run), on the bench workload at 1.1 GHz | tile 41.3 mW; whole block 357.3 mW (each ECO tile at the 41.27 mW of its own run) | sign-off `power` (`tile-r7`, `top-r20`, `tile-eco-r7`, `top-eco-r21`) |
| bench coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 16 of 20 | the same run | sign-off `mutants` |
| reset crossings | the interface's reset rules | the four cases of `make reset-bench` pass (660, 213, 18 and 416 sweep points); the first three fail on the RTL before `75aa326`, `core_reset_after_apply` on the RTL before `f058798` (57 of 416) | the same RTL | `make reset-bench` |

## RTL freeze

The RTL was frozen at commit `6d0d56d`. Later changes need a reason from a
report, a review or a failing test. One change since: `f0016b7` makes the
tap update's accumulators packed arrays, because sign-off's `rtl` check
paired 464 of the top's accumulator registers wrongly by name. `75aa326`
mends three reset crossings of the top (`aeq_core_cfg`, `aeq_regs`,
`aeq_reset_sync`), each shown by a failing case of the reset-crossing bench
(`runs/aeq_top_r18.rst`); the tile's RTL is unchanged. `f058798` arms the
core's request takes on the fabric's view of the core reset, shown by the
bench case `core_reset_after_apply`. The top's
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
  `tile-r4`, `tile-r5` and `tile-r6`, each from an empty build folder, and
  `signoff run signoff/aeq_tile.toml` gives SIGNOFF PASS (28 checks) on
  `tile-r7`.
* Reset crossings of the top (`75aa326`): a short core reset no longer lets
  the core take a request from before it, the snapshot takes the defaults
  themselves when both domains are in reset and its clock gate's enable
  comes from registers alone, and a transfer kept in the fabric's reset
  window is dropped when `hresetn` falls again. Since `f058798` the core
  takes a request only once the fabric has seen the core reset, so a
  request raised just before a short reset is never taken after it.
  `make reset-bench` (a CI step) checks each, and each case fails on the RTL
  before its change.
* Kit-update ECO of the tile: `make kit-update tile-eco tile-eco-views`
  replaces all 52,467 banned instances, closes at +6.9 ps of setup at SS and
  +10.9 ps of hold at FF on the updated kit, and `signoff run
  signoff/aeq_tile_eco.toml` gives SIGNOFF PASS (29 checks) (`tile-eco-r3`,
  rebuilt as `tile-eco-r4`, `tile-eco-r6` and `tile-eco-r7`; the run on
  `tile-eco-r7` is recorded in `runs/signoff.csv`). `make kit-update-check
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
  6.4 um and bumps fed on every strap under their pad (1.95% on VDD and 2.16% on VSS in `top-r20`'s
  sign-off run, against 2.25%).
* DRC, LVS, routing and port skew of the top pass in `top-r20`'s sign-off
  run: the second route's strap-end obstructions, made before `pin_access`,
  cure the first route's M7 shorts at the north ends of the channel straps,
  and the port registers' delay chains set on the first route's parasitics
  (`port_clock_balance.tcl`) hold the port registers within the bound.
* Hold of the top: the repair on the first route's parasitics
  (`post_repair.tcl`) mends the sample input registers, and a second hold
  repair of the scan inputs against an input delay 30 ps earlier keeps
  `scan_in` met after the second route and the trim; `top-r20`'s sign-off
  passes hold in both modes.
* Scan shift through every chain, the four-state reset simulation and the
  metrics pass on `top-r20` (`make own-checks`; top chains of 13,360 and
  13,361 flops and a fabric chain of 775), and scan shift and the reset simulation on `top-eco-r21`.
* Useful skew at both tops (`c27f6df`, `19bf6b9`): a stage after the trim
  plans the shifts of every delay chain at once over the paths between
  chains and makes them by Vt swaps on the chains' stages, reads the
  constraints again (the port budgets follow the mean clock arrival), and
  swaps cells a Vt faster on the paths that still miss where hold has
  room. It took `top-r19` from -50.5 to -34.8 ps, and the ECO of
  `top-r19` from -23.1 ps to +3.5 ps at sign-off (`top-eco-r20`); on the
  ECO of `top-r20` it read +0.2 ps in the flow (`top-eco-r21`).
* Closure ECO of the frozen top by sizing (`2eee70f`, on by default):
  983 cells resized and 4 hold buffers on `top-r19`'s trimmed routes, their
  2,210 nets routed among the kept wires with no marker left; with the trim
  and the skew stage after it the top went from -34.8 ps (`top-r19s`) to
  -5.0 ps on 7 endpoints (`top-r20`), better than the -22.4 ps of `top-r16`.
* Hand-off views of the frozen kit: `make handoff-frozen` writes GDS, LEF,
  Liberty per corner, netlist, SPEF and SDC per mode of both levels under
  `build/handoff/LEVEL/frozen` (`doc/integration.rst`).
* CI (`.ci/run`): 9 steps, passed in a clean checkout of `a54d0c1` with an empty HOME (9 of 9, 739 s beside the sign-off runs).

Open:

* **Not signed off: the top**, on either kit. On `top-r20` the recorded
  run (`signoff run signoff/aeq.toml --record`, on the tree of `2eee70f` with
  the pending rows of `a54d0c1`) ends
  `SIGNOFF OPEN aeq (not signed off): 26 passed; open: slack, electrical,
  constrained`, each open item in `signoff/pending` with its cause:
  * slack: setup -5.0 ps at SS on 7 of 13,801 endpoints (TNS -0.020 ns),
    the X tap update's step register, whose paths are SLVT cells all
    through and whose two delay chains bind the skew plan; `top-r19s` read
    -34.8 ps on 185 endpoints and `top-r16` -22.4 ps on 9;
  * electrical: 58 pins over the 320 ps slew limit at SS (52 at FF), at the
    ends of routes that go round a tile (see Since release 1.0);
  * constrained: the shift mode's cut launches of `scan_en` into the other
    domain, which a bound within the locked 0.909 ns cannot cover.
  Hold in both modes (+3.1 ps), DRC, LVS, routing, IR (1.95% VDD, 2.16%
  VSS), power (304.8 mW), clocks and port skew, crossings, equivalence,
  gate-level simulation, levels and goals pass.
* **Not signed off: the updated kit's top**, run `top-eco-r21`, the
  kit-update ECO of `top-r20`. Its recorded run (`signoff run
  signoff/aeq_eco.toml --record`, on the tree of `d9bcf91`) ends
  `SIGNOFF OPEN aeq_eco (not signed off): 26 passed; open: ir,
  electrical, constrained, goals`, each open item in `signoff/pending`: 61 slew pins at SS (59 at TT and FF); static drop 2.306% on VDD and
  2.553% on VSS against 2.25% (each ECO tile draws 18% more than a frozen
  one, on the frozen grid); the shift mode's `scan_en` cut; 8,095 cells
  added against the ECO goal of 8,000. Slack (setup +5.0 ps, hold
  +2.5 ps), DRC, LVS, routing, frozen ports and outline (against
  `top-r20`), macros, power (357.3 mW), clocks, crossings, equivalence,
  gate-level simulation and levels pass.
* Own checks: on `tile-r7` and `top-r20`, flat timing fails (setup
  -78.4 ps at SS in function, hold -32.8 ps at SS and -35.4 ps at FF; the
  tiles' Liberty views, by which sign-off times the top, do not show these
  paths), and the clock-group report fails (TOP 68.8/68.4 ps, transport
  68.7/60.9 ps at SS/FF, against 45.5 ps; the skew stage shifts whole
  groups on purpose). On `tile-eco-r7` and `top-eco-r21`, scan shift and the four-state reset simulation pass, and the metrics
  fail on the ECO tile's utilization alone (65.4%, `eco_utilization`; SLVT
  25.1% of the top); flat timing and the clock-group report were not run
  on `top-eco-r21`; on
  `top-eco-r20` (the ECO of `top-r19`) flat timing fails (setup -93.5 ps
  at SS, hold -48.7 ps at SS and -47.6 ps at FF), the clock-group report
  fails (TOP 111.4/85.5 ps, transport 128.7/87.2 ps), and the metrics fail
  on the ECO tile's utilization (65.4%, `eco_utilization`) while the SLVT
  shares (top 25.4%) and channels pass.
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
the reset-crossing bench (`make reset-bench`), the tile through synthesis, floorplan, power grid and global placement with
its constraint, macro, supply, floorplan and scan checks, the tile's views
and the top's synthesis, and `signoff run --early` on both levels.

`make signoff` builds both levels from the sources to GDS (`tile-final`,
`top-views`, `top-final`), then the kit-update ECO of both levels
(`kit-update`, `tile-eco`, `tile-eco-views`, `top-eco`), runs `signoff` on
all four configurations, the project's own checks on both kits
(`make own-checks`, `make own-checks-eco`), the ECO checks and
`make handoff`. It takes many hours.

Other targets: `make bench` (the twelve bench runs), `make reset-bench`
(the four reset-crossing cases, `tb/aeq_reset_tb.sv`, built by Verilator;
`scripts/checks/reset_bench.sh RTL_ROOT` runs them on another copy of
`rtl/`), `make vectors` (the
reference vectors), `make top-grt-paths` and `make top-routed-timing` (worst
paths and detoured nets of a globally routed top, timing of a routed one), `make tile-final tile-final-report`, `make top-place
top-report`, `make top-budget` (the track budget of the placed top), `make top-post-route top-trim`, `make top-regrid` (a routed top carried to a changed grid), `make own-checks` and
`make own-checks-selftest`, `make kit-update kit-update-check`, `make
tile-eco top-eco` (the kit-update ECO of each level), `make handoff` (the
hand-off views of both levels for both kits), and `make images`, which
reduces the layout pictures into `doc/images` with ImageMagick.
