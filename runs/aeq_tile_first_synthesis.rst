aeq_tile: first synthesis and outline
=====================================

The tile is synthesized by ORFS (Yosys with the slang frontend, ABC) at the
worst-case corner, with an empty adder map, ``SYNTH_ARGS = -noabc`` and the ABC
speed script. Flops without a scan twin (``DFFHQx4`` and the rest) are barred,
so every register maps to ``DFFHQNx1`` and is later swapped for ``SDFHx1`` by
our own script. The command is ``make tile-synth``.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - RTL
     - Vt given to synthesis
     - cells
     - cell area (um2)
     - flops
     - SLVT share
     - wall time
   * - TAPS = 4
     - LVT RVT SLVT
     - 51,133
     - 5,480
     - 4,838
     - 27.3%
     - 338 s
   * - TAPS = 3
     - LVT RVT SLVT
     - 45,575
     - 4,864
     - 4,262
     - 30.0%
     - 278 s
   * - TAPS = 3
     - LVT RVT
     - 45,576
     - 4,865
     - 4,262
     - 0%
     - 281 s

Cell area excludes the two SRAMs (1,404.5 um2). The plan expected about
22,000 cells at synthesis for 26,000 placed, and the specification's size for
the tile in its limits is 52,000 cells, which synthesis may exceed by half. At
TAPS = 3 the first synthesis is already 1.75 times the plan's estimate, before
scan, repair, tree and hold buffers. Most of the count is the
multiplier and adder logic built from XNOR2, NOR2 and MAJ cells, which is what
the empty adder map gives; flops are 9% of the cells and 20% of the area.

The TAPS = 4 netlist was placed once (see below). Repair and placement took it
from 51,133 to 61,111 cells and from 5,480 to 6,704 um2 of cells (+22%, of
which +6% is the scan flops).

SLVT share
----------

Given all three Vts, ABC made 27% to 30% of the cells SLVT before any repair,
against the limit of 28% for the finished tile. Synthesis therefore maps to LVT
and RVT only, and the placement stages load SLVT as well, so that
``repair_timing`` swaps a cell to SLVT only where a path needs it.

Outline
-------

Utilization is cells, taps and macros over the core, and the routed tile must
come to 54%. We size the core from the TAPS = 3 synthesis and the growth seen
on the placed TAPS = 4 tile:

* cells after placement: 4,865 um2 x 1.22 = 5,935 um2,
* clock tree and hold buffers, about 5% more: 6,230 um2,
* taps 47 um2 and SRAMs 1,404.5 um2,
* core: 7,682 um2 / 0.54 = 14,225 um2.

With the plan's aspect ratio this gives a die of 155.520 x 93.150 um (2,880
sites by 345 rows) and a core of 155.304 x 91.800 um (14,257 um2). The core
keeps one row from the south edge, four rows from the north edge (pins) and two
sites from the west and east edges.
