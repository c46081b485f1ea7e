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

![placed top with its eight tiles](doc/images/aeq_place.png)

## Targets and results

Figures come from the runs in `runs/runs.rst` (tile run `tile-p2` and top
run `top-p2`, on the commits named there) and from the bench at the commit of
this README. Timing is placed timing with ideal clocks and placement
parasitics, not sign-off timing.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps), placed slack within 45 ps of the period | tile +16.6 ps, top +0.4 ps, TNS 0 at both | `tile-p2`, `top-p2` |
| fabric clock | 400 MHz | met in `top-p2` (inside the SS figure above) | `top-p2` |
| hold | 8 ps uncertainty | -5.8 ps (tile), -9.9 ps (top) at FF before any hold repair | `tile-p2`, `top-p2` |
| throughput | 4 symbols per cycle | 4.0 symbols per cycle and polarization (`bench_symbols_per_cycle`) | bench run `test=workload` |
| tap update loop | at most 10 core cycles | 9, checked by an RTL assertion in every bench run | bench |
| SLVT share | at most 28% of cells | tile 0%, top's own cells 21.3%, whole block 1.3% | `tile-p2`, `top-p2` |
| partition utilization | 54% (routed) | 47.8% placed; routing not run | `tile-p2` |
| top channels | at most 12 um wide | 11.880 um (horizontal), 11.988 um (vertical) | `top-p2` |
| size | about 26,000 cells a tile, 15,000 top, 223,000 whole (locked: 52,000 and 30,000) | tile 67,964 synthesized and 68,903 placed, top 35,714 placed, whole block 587,000 placed | `tile-p2`, `top-p2` |
| static IR drop | at most 3% per rail | not run | |
| bench coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | `signoff --only mutants` |


## Status

Closed:

* Specification, interface, floorplan and integration notes in `doc/`, and the
  review table of all fourteen findings of the plan's review
  (`doc/design_review.rst`).
* Reference model, vectors and a self-checking bench of ten runs; all pass,
  with 100% line and branch coverage and the mutant bars met.
* The whole RTL at `TAPS` = 3 (chosen from the first synthesis counts).
* SDC by mode for both levels, synthesis, and the project's own floorplan,
  grid, scan swap, scan stitching (tile) and placement stages for both levels.
  Both levels are placed at full size within the placed-slack target at SS.
* CI: `make ci` passed from a clean clone of commit `c23a4d5` (8 steps, 0 failed, about 20 minutes on 15 cores).

Open:

* Not signed off. No clock tree, routing, GDS or full `signoff run` yet;
  hold is not repaired.
* The top's own scan chains and their join through the tiles are not
  stitched; `scan_out` is tied low in the RTL and stays so in the top's
  netlist.
* The tile's placed utilization is 47.8% against 54% routed; the outline
  is held until the first routed tile.
* Cell counts are about 2.6 times the plan's estimates (the ASAP7 cells that
  ABC's area script maps to are small); the locked limits are 52,000 (tile)
  and 30,000 (top), and synthesis is within 1.5 times them.
* Six mutants survive the bench (two of the 30 random, four of the 20 in
  control logic), within the bars; `runs/bench.rst` lists each with the
  reason it is not caught. Two of them were not analysed.
* The FF timing figures of placement carry no wire capacitance.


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
| `scripts/` | CI, the floorplan and scan check |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. `scripts/install_deps.sh` checks for them and installs the Python
package.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/aeq.toml --only lock,design,bench,mutants`, the
tile through synthesis, floorplan, power grid and global placement with its
constraint, macro, supply, floorplan and scan checks, the tile's views and the
top's synthesis, and `signoff run --early` on both levels.

Other targets: `make bench` (the ten bench runs), `make vectors` (the
reference vectors), `make tile-place tile-report` and `make top-place
top-report` (each level through placement, with its report and picture), and
`make images`, which reduces those pictures into `doc/images` with
ImageMagick.
