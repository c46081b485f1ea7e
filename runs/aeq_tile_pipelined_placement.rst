aeq_tile: placement of the re-pipelined RTL with ABC's area script
==================================================================

Run ``tile-p2``: ``make tile-report NUM_CORES=8`` on the RTL of commit
``469eaa8`` with the flow settings of commit ``6e99bc6`` (ABC's area script,
outline 180.036 x 97.200 um).

Cause
-----

The first placement (``tile-p1``, see ``aeq_tile_first_placement.rst``) ended
at -75 ps at SS after repair, on paths of 27 to 31 logic levels: one-stage
multipliers, wide adder trees and the engine's select, lane mux and 32-bit add
in one cycle. At SS and 0.63 V a 909 ps stage holds about twenty gates. Two
changes followed.

* The RTL moved to a five-stage FIR and a seven-stage ring decision (L = 12),
  with every multiplier split over two stages, the engine's lane select
  decoded a cycle early and the band limits formed when the shadow set is
  written. Synthesis-level slack (SS, no wires) went from -250 ps to -56 ps.
* ABC's area script (``ABC_AREA = 1``: strash, dch, map) maps that RTL to
  +276 ps at the same level, against -56 ps for the speed script, for 38%
  more cells (67,964 against 49,170).

The outline grew from 155.520 x 96.120 um to 180.036 x 97.200 um for the
larger netlist.

Results
-------

From ``build/aeq_tile/report.txt`` (SS and FF, 5% derates, 27 ps setup
uncertainty, ideal clocks, placement parasitics)::

    SS     setup  WNS     16.6 ps  TNS        0.0 ps
    SS     hold   WNS     19.1 ps  TNS        0.0 ps
    FF     setup  WNS    191.7 ps  TNS        0.0 ps
    FF     hold   WNS     -5.8 ps  TNS      -23.1 ps
    core        179.820 x 95.850 um, 17235.7 um2
    cells       68903, 6776.4 um2
    utilization 47.8 %
    SLVT        0 cells, 0.0 %

``repair_timing`` found no setup violation (``RSZ-0098``). The worst path is
the ring index of the decision (power to ``ring_select``), 21 cells deep.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-p1``
     - ``tile-p2``
   * - synthesized cells
     - 45,576
     - 67,964
   * - SS setup WNS after placement
     - -75.3 ps
     - +16.6 ps
   * - SS setup TNS
     - -16.1 ns
     - 0
   * - placed cells
     - 55,828
     - 68,903
   * - SLVT share
     - 13.2%
     - 0%
   * - utilization
     - 52.7%
     - 47.8%

Wall times on 8 threads: synthesis 155 s, floorplan with the scan swap 32 s,
grid 28 s, global placement with scan stitching 475 s, repair and legalization
107 s.

What is open
------------

* Hold at FF (-5.8 ps on the SRAM write data) waits for the clock tree and
  hold repair. The FF figures carry no wire capacitance, because the platform's
  RC script sets the layer RC of the first corner only.
* Utilization is 47.8% before the tree, hold buffers and routing. The outline
  is held until the first routed tile shows the final growth; the target of
  54% is for the routed tile.
* The clocks are ideal, so the figures hold no skew.
