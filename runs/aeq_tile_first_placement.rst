aeq_tile: first placement
=========================

The TAPS = 3 netlist (LVT and RVT from synthesis) went through our own stages:
floorplan with the scan swap, power grid, timing-driven global placement with
scan stitching, then ``repair_design``, ``repair_timing`` and detailed
placement (``make tile-place tile-report``). Timing is at SS and FF with the
functional SDC (5% derates, 27 ps setup uncertainty) and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after repair and legalization
   * - SS setup WNS
     - -371.1 ps
     - -75.3 ps
   * - SS setup TNS
     - -149.2 ns
     - -16.1 ns
   * - failing endpoints
     - 888
     - 367
   * - FF setup WNS
     -
     - +211.6 ps
   * - hold WNS (SS, FF), ideal clocks
     -
     - +11.3 ps, -6.0 ps
   * - cells
     - 55,639
     - 55,828
   * - cell area
     - 6,457 um2
     - 6,059 um2
   * - SLVT share
     - 0%
     - 13.2%
   * - utilization (cells, taps, SRAMs over the core)
     - 52.4%
     - 52.7%

The core was 155.304 x 91.800 um for this run. ``repair_timing`` swapped 7,731
cells to a faster Vt, upsized 797 and added 186 buffers::

    [INFO RSZ-0051] Resized 8528 instances: 797 up, 0 up match, 0 down, 7731 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

Setup misses the target of -45 ps by 30 ps. The worst paths are register to
register in the RTL: the error multiply with rounding and saturation in the
ring decision, the FIR stage-2 adder tree, and the gradient engine's half
products, each 27 to 31 logic levels at global placement. They need a change
in the RTL rather than more repair. The -6 ps of hold at FF is on the SRAM
write data and is left for hold repair after the clock tree.

Outline
-------

Placed utilization is already 52.7% before the clock tree, hold buffers and
routing, which add about 5% of cell area. We grew the core by 11 rows to
155.304 x 94.770 um (die 155.520 x 96.120 um), which puts the estimated routed
utilization at 53.5%. The timing figures above are from the smaller core.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (6 threads)
   * - synthesis (ORFS)
     - 281 s
   * - floorplan and scan swap
     - 19 s
   * - power grid
     - 19 s
   * - global placement and stitching
     - 423 s
   * - repair and detailed placement
     - 1,149 s
   * - CI checks (both modes, legalization, floorplan check)
     - about 120 s

Synthesis, floorplan, grid, global placement and the CI checks take about 15
minutes, which leaves little of the 20-minute CI budget for the rest.
Timing-driven global placement is the largest part.

Later RTL
---------

The RTL changed after this run (more pipeline registers in the FIR, the ring
decision and the gradient engine). The landing checks on it, with the grown
core, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 49,170 (5,461 um2 without the SRAMs)
   * - scan flops
     - 6,040, four chains of 1,510
   * - SS setup at global placement
     - WNS -138.0 ps, TNS -35.1 ns (was -371.1 ps)
   * - utilization, legalized global placement
     - 53.4%
   * - ``make tile-ci`` wall time
     - 16 min 50 s (synthesis 286 s, global placement 515 s)

At this size the routed tile will come out above 54%: with the growth seen
above the core needs about 15,900 um2, so the outline has to be derived again
from a placement of this netlist.
