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

The routed tile (run `tile-r1`). The top, with its eight tiles and the notch
in the north-east, has reached global routing (run `top-r2`):

![globally routed top](doc/images/aeq_global_route.png)

## Targets and results

Tile figures come from run `tile-r1` (commit `fbc347e`, RTL `6d0d56d`) and
its sign-off run; top figures from run `top-r2` (commit `d8d5887`, same RTL);
bench figures from the bench at the commit of this README. `runs/runs.rst`
lists every run.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | tile: +11.0 ps setup at SS, extracted, signed off; top: -66.8 ps after the trees (placement parasitics), -408 ps on global routes | `tile-r1`, `top-r2` |
| fabric clock | 400 MHz | inside the top's figures above | `top-r2` |
| hold | 8 ps uncertainty | tile +5.9 ps (FF, extracted, signed off); top +6.8 ps after the trees, -191.6 ps on global routes | `tile-r1`, `top-r2` |
| throughput | 4 symbols per cycle | 4.0 symbols per cycle and polarization (`bench_symbols_per_cycle`) | bench run `test=workload` |
| tap update loop | at most 10 core cycles | 9, by an RTL assertion in every bench run and counted in the netlists | bench, `make check-metrics` |
| SLVT share | at most 28% of cells | tile 0.5%, top 19.0%, whole block 1.7% | `make check-metrics` on `tile-r1` and the top's tree database |
| partition utilization | 54% (routed) | 49.7% routed | `tile-r1` |
| top channels | at most 12 um wide | 11.880 um (H), 11.340 um (H1 east), 11.952 and 11.964 um (V0, V1) | `make check-metrics` |
| size | about 26,000 cells a tile, 15,000 top (locked 52,000 and 30,000) | tile 66,319 logic cells synthesized, 71,539 routed; top 30,048 logic cells synthesized | sign-off `size`, `tile-r1` |
| static IR drop | tile 0.75%, top 2.25% | tile 0.30% | sign-off `ir`, `tile-r1` |
| tile power | | 35.2 mW on the bench workload at 1.1 GHz, at sign-off's default power corner | sign-off `power`, `tile-r1` |
| bench coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | `signoff --only mutants` |

## RTL freeze

The RTL is frozen at commit `6d0d56d`. Later changes need a reason from a
report, a review or a failing test. The top's outline, from the database of
`top-r2`, is an L in a bounding box of 565.164 x 437.400 um (247,202 um2,
which sign-off reports as `die_area_um2`), whose north-east quarter is cut
away; the L itself covers 185,402 um2.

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
  `signoff run signoff/aeq_tile.toml --record` gives SIGNOFF PASS (27 checks,
  DRC and LVS included) on the database of `tile-r1`
  (`runs/aeq_tile_routed.rst`).
* Top scan: four core chains through the top and all eight tiles (13,359 or
  13,360 flops) and one `hclk` chain (771 flops), checked by a shift
  simulation; clock trees and repair.
* The project's own checks (`make own-checks`, `runs/own_checks.rst`): scan
  shift through every chain at both levels, four-state reset simulation,
  flat timing, and the metrics above. Each was seen to fail on a bad input.
* CI (`make ci`) with coverage in the bench step from the RTL freeze on:
  8 steps passed, 0 failed, from a clean clone of `a3751c0` with an empty
  HOME (about 21 minutes on 15 cores).

Open:

* Not signed off. The top does not route: the placement stage spreads the
  transport registers along the channels, so their nets cross the tiles,
  where only M7 is free, and global routing overflows (257,926). The
  detailed router could not finish its first iteration. The next pass
  places each tile's transport registers in a region at its pin group
  (`runs/aeq_top_routed.rst`).
* The top's sign-off runs are on a final database written from the global
  routes (`make top-final-unrouted`): no signal wires, global-route
  parasitics. Placement, grid, macros, levels, size, structure, crossings,
  bench, coverage, mutants and gatesim pass there. Routing fails, every
  check that needs extracted wires cannot run, DRC and LVS of the top were
  not run, and equivalence and the RTL match fail on the tiles' scan inputs
  and on renamed accumulator registers. Each is a row of `signoff/pending`.
* Flat timing (`make check-flat-timing`) ran on the routed tile and the
  top's global-route parasitics: func SS setup -1151 ps into the tiles, hold
  -196.8 ps at FF. The tile's utilization is 49.7% where the outline was
  meant for 54%.
* The top's clock tree reaches 774 ps at SS and balances the tiles with the
  insertion delay of their Liberty view (139 to 165 ps), while sign-off
  reads 247.6 ps at the tile's own registers with the tile's port driver;
  the difference has not been resolved.
* The tile's scan stitching leaves the old port buffers on `scan_out`; the
  tile's final stage removes them, and the stitching script still has to be
  fixed at the next rebuild from placement.
* Cell counts are about 2.6 times the plan's estimates (the ASAP7 cells that
  ABC's area script maps to are small); synthesis is within 1.5 times the
  locked limits.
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
