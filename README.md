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

![routed tile](doc/images/aeq_tile_routed.png)

The routed tile (run `tile-r2`, a rebuild of `tile-r1` with the same
figures). The top, with its eight tiles and the notch in the north-east,
detail-routed (run `top-r3`):

![routed top](doc/images/aeq_routed.png)

## Targets and results

Tile figures come from run `tile-r2` (RTL `f0016b7`; the same figures as
`tile-r1`) and its sign-off run; top figures from run `top-r3` (flow commits
`d138d6c` to `8ba3fc7`, RTL `f0016b7`) and its sign-off run; own checks from
`make own-checks` on those two databases; bench figures from the bench at the
commit of this README. `runs/runs.rst` lists every run.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | tile: +11.0 ps setup at SS, extracted, signed off; top: -571.6 ps at SS, extracted (window paths to the second Y column); flat timing -571.6 ps, -528.1 ps into the tiles | `tile-r2`, `top-r3` |
| fabric clock | 400 MHz | top: hclk setup +113.6 ps, hold +4.9 ps, extracted | `top-r3` |
| hold | 8 ps uncertainty | tile +5.9 ps (FF, extracted, signed off); top -53.1 ps at FF, extracted, no post-route repair; flat timing -67.1 ps | `tile-r2`, `top-r3` |
| throughput | 4 symbols per cycle | 4.0 symbols per cycle and polarization (`bench_symbols_per_cycle`) | bench run `test=workload` |
| tap update loop | at most 10 core cycles | 9, by an RTL assertion in every bench run and counted in the netlists | bench, `make check-metrics` |
| SLVT share | at most 28% of cells | tile 0.5%, top 9.3%, whole block 1.1% | `make check-metrics` on `tile-r2` and `top-r3` |
| partition utilization | 54% (routed) | 49.7% routed | `tile-r2` |
| top channels | at most 12 um wide | 11.880 um (H), 11.340 um (H1 east of V0), 11.952 and 11.964 um (V0, V1) | `make check-metrics` on `top-r3` |
| size | about 26,000 cells a tile, 15,000 top (locked 52,000 and 30,000) | tile 66,319 logic cells synthesized, 71,539 routed; top 30,048 logic cells synthesized, 41,435 routed | sign-off `size`, `tile-r2`, `top-r3` |
| static IR drop | tile 0.75%, top 2.25% | tile 0.30%; top not measured (see Open) | sign-off `ir`, `tile-r2` |
| tile power | | 35.2 mW on the bench workload at 1.1 GHz, at sign-off's default power corner | sign-off `power`, `tile-r2` |
| bench coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | `signoff --only mutants` |

## RTL freeze

The RTL was frozen at commit `6d0d56d`. Later changes need a reason from a
report, a review or a failing test. One change since: `f0016b7` makes the
tap update's accumulators packed arrays, because sign-off's `rtl` check
paired 464 of the top's accumulator registers wrongly by name; on `top-r3`
the check passes. The top's outline, from the routed database of `top-r3`,
is an L in a bounding box of 565.164 x 437.400 um (247,202 um2, which
sign-off reports as `die_area_um2`), whose north-east quarter is cut away;
the L itself covers 185,402 um2.

## Status

Closed:

* Specification, interface, floorplan and integration notes in `doc/`, and
  the review table with the fourteen findings of the plan's review and the
  four cases of its second review (`doc/design_review.rst`).
* Reference model, vectors and a self-checking bench of twelve runs; all
  pass, with 100% line and branch coverage and the mutant bars met.
* The second review's cases: an AHB transfer in the first two `hclk` cycles
  after `hresetn` rises is now held and carried out (it was dropped); a
  fabric reset that cuts an `APPLY` no longer loads the snapshot; the other
  cases were already handled and now have runs (`reinit`, `apply_reset`,
  `registers`, `fabric_reset`).
* The tile from RTL to GDS: scan (four chains of 1,510 flops), clock tree,
  routing with no overflow and no router marker, hold repair on extracted
  parasitics, GDS, and views for the top written one corner a session.
  `signoff run signoff/aeq_tile.toml` gives SIGNOFF PASS (28 checks, DRC and
  LVS included) on the database of `tile-r2`, rebuilt from the sources at
  RTL `f0016b7` (`runs/aeq_tile_routed.rst`, `runs/aeq_top_r3.rst`).
* The top from RTL to GDS (run `top-r3`, `runs/aeq_top_r3.rst`): each tile's
  transport registers at its own pin group, scan, clock trees, CUGR global
  routing and detailed routing in 30 iterations down to 16 markers, GDS with
  the tiles' GDS. A full `signoff run signoff/aeq.toml --record` in both
  modes ran on it (results under Open).
* Top scan: four core chains from `scan_in` through all eight tiles, as the
  RTL connects them, then through the top (13,359 or 13,360 flops), and one
  `hclk` chain (771 flops), checked by a shift simulation. Equivalence and
  the RTL match find no mismatch with the scan inserted (on `top-r3` they
  failed only on their old pending rows).
* The project's own checks (`make own-checks`, `runs/own_checks.rst`) on the
  routed tile and the routed top: scan shift through every chain at both
  levels and the four-state reset simulation pass; the metrics pass; flat
  timing ran and fails (see Open). Each check was seen to fail on a bad
  input.
* CI (`make ci`) with coverage in the bench step from the RTL freeze on:
  8 steps passed, 0 failed, from a clean clone of `e59c84f` with an empty
  HOME (13.6 minutes on 15 cores).

Open:

* Not signed off. `signoff run signoff/aeq.toml --record` on `top-r3`
  (both modes) ended SIGNOFF FAIL: 14 checks pass (placement, grid, macros,
  levels, size, structure, crossings, bench, coverage, mutants, gatesim,
  goals, design, lock); routing, DRC, LVS, slack, clocks, electrical, power
  and IR are open under their rows of `signoff/pending`; equiv, rtl,
  parasitics, corners, sdc, constrained, exceptions and record failed only
  because their old pending rows were still listed ("nothing fails under the
  pending row: remove the row"), and those rows are now removed. The top's
  row of `runs/signoff.csv` was written by this run.
* Power and IR drop of the top are not measured: the locked limits give
  `power.macro_mw` for `fakeram_256x64`, which is inside the tile and not a
  macro of the top's layout, and sign-off stops on it. The limit misstates
  the top; the row stays in `signoff/pending`.
* The scan enable net is not buffered between its port buffer and its 98
  group buffers (up to 7.8 ns of slew; 4,975 pins over the limit at SS).
* Top timing: -571.6 ps setup at SS and -53.1 ps hold at FF on extracted
  parasitics. Every net from TOP to the second Y column, the Y outputs and
  that column's taps passes the 11.34 um of H1 between TOP and the notch,
  and the routers detour round it (a 664 um net between buffers 113 um
  apart) rather than cross the first Y column on M7. The clock gates of the
  tap updates are skewed against their launching flops by 80 to 180 ps.
  Flat timing reads the same: func SS setup -571.6 ps (-528.1 ps into the
  tiles), hold -67.1 ps at FF.
* The post-route repair stage (`make top-post-route`) exists, but its
  incremental global route did not end in 40 minutes, so the final views
  come from the routes without repair.
* 16 router markers: M6 jogs of eight nets at the edges of `u_tile_y0` and
  `u_tile_x3`, which short the tiles' M6 supply; sign-off's routing and LVS
  checks report them. An ECO stage for them (`flow/aeq/route_repair.tcl`)
  was written and is on trial, not yet in the flow.
* The clk tree reaches 726.5 ps at the top's flops at SS; port registers
  differ from the mean by up to 84 ps where sign-off allows 45.5 ps.
* The tile's utilization is 49.7% where the outline was meant for 54%.
* The tile's scan stitching leaves the old port buffers on `scan_out`; the
  tile's final stage removes them.
* Cell counts are about 2.6 times the plan's estimates (the ASAP7 cells that
  ABC's area script maps to are small); synthesis is within 1.5 times the
  locked limits.
* `make signoff` from a clean checkout has not been run end to end.
* Six mutants survive the bench, within the bars (`runs/bench.rst`).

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
| `scripts/` | CI, the floorplan and scan check, and the own checks (`scripts/checks/`) |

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
`top-views`, `top-final`), runs `signoff` on each level and then the
project's own checks (`make own-checks`). It takes several hours.

Other targets: `make bench` (the twelve bench runs), `make vectors` (the
reference vectors), `make tile-final tile-final-report`, `make top-place
top-report`, `make top-final-unrouted` (the top's final views from its
global routes), `make own-checks` and `make own-checks-selftest`, and `make
images`, which reduces the layout pictures into `doc/images` with ImageMagick.
