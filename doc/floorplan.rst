Floorplan and clocking of aeq
=============================

The top ``aeq`` is an L. Its bounding box is W x H, and the north-east
quarter (W/2 x H/2) is left to the subcarrier's carrier-recovery block. The
four X tiles stand in the west leg, the four Y tiles fill the south leg, and
TOP, the top's own logic, is the half column between the X tiles and the
notch. Samples enter on the west edge, each polarization's outputs leave on
the notch edge beside its tiles, and AHB-Lite enters on the south edge.

The scripts are ``flow/aeq/floorplan.tcl`` (outline, tiles, pins, scan flops),
``flow/aeq/pdn.tcl`` (power grid), ``flow/aeq/place.tcl``,
``flow/aeq/place_repair.tcl`` and ``flow/aeq/track_budget.tcl``. They take
the tile's size from its abstract, so the numbers below follow the tile
outline of 166.320 x 97.200 um (3,080 sites by 360 rows).

Tile outline
------------

The specification asks for 54% utilization in the routed tile (cells, taps
and SRAMs over the core). The routed tile of run ``tile-r2`` (180.036 x
97.200 um, core 179.820 x 95.850 um) was at 49.7%, so it held 8,566 um2. We
keep the height of 360 rows, because the SRAMs, the supply strap pitch and
the pin edge are laid out on it, and size the width:

* a core of 8,566 / 0.54 = 15,863 um2 is 165.50 um wide at 95.850 um;
* the tile is 0.216 um wider than its core, so 3,080 sites (166.320 um),
  with a core of 166.104 x 95.850 um = 15,921 um2, 53.8% at the cell area of
  ``tile-r2``. The hold margin inside the tile rises from 6 to 12 ps (flat
  timing reads hold 4 to 6 ps worse than the tile alone), and its extra
  buffers take up the rest.

The routed tile is measured by ``make check-metrics`` (run ``tile-r3`` in
``runs/runs.rst``).

Outline
-------

This OpenROAD takes a rectilinear die: ``initialize_floorplan`` accepts the
six corners of the L for both die and core, and cuts the rows along it. We
tried tap insertion, the grid generator, global and detailed placement and
global routing on such a die, and all of them kept to the L. The global
router's grid still spans the bounding box, so the notch carries a routing
obstruction on M1 to M9. ``place_pin -force_to_die_boundary`` also snaps to
the bounding box, so pins on the notch edges are placed at their coordinates
without it.

Sizes are whole sites (0.054 um) across and whole rows (0.270 um) up. The
tile pitch is the largest that keeps a channel within 12 um:

* across: floor((166.320 + 12) / 0.054) = 3,302 sites, 178.308 um, so a
  vertical channel is 11.988 um;
* up: floor((97.200 + 12) / 0.270) = 404 rows, 109.080 um, so a horizontal
  channel is 11.880 um.

The tile's M5 pins sit on its own tracks. At a site position they miss the
top's M5 tracks (from 0.012 um, every 0.048 um) by a quarter or half pitch,
and the router then found no access point for some of them (DRT-0073). Each
tile therefore moves by less than a track pitch until its pins lie on the
top's tracks: the X column 0.036 um east, the first Y column 0.024 um west and
the second 0.012 um west. V0 narrows to 11.928 um and V1 widens to exactly
12.000 um.

The core keeps a margin of two rows (0.540 um) from every die edge, the
notch edges included, so that the outermost rails and the pins stay apart.

* W = 2 x 0.540 + 2 x 178.308 + 166.320 = 524.016 um (three tile columns).
* H = 2 x 0.540 + 4 x 109.080 = 437.400 um (four tile rows).
* The notch starts at (W/2, H/2) = (262.008, 218.700). W/2 falls in the middle
  of the second tile column, and H/2 on the channel above the upper Y row.
* The bounding box is 229,205 um2, within the 232,400 um2 that the top's
  limits allow (``die_area_um2``). The L covers 3/4 of it, 171,904 um2, and
  the eight tiles take 129,330 um2 of that (75%).

Tiles
-----

X tiles keep the tile's own orientation (N) and Y tiles are mirrored (FN), so
that every pin group, which lies on the east half of the tile's north edge,
faces TOP or a channel that leads to it.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - pin group faces
   * - ``u_tile_x0``
     - 0.576, 0.540
     - N
     - channel H0
   * - ``u_tile_x1``
     - 0.576, 109.620
     - N
     - channel H1
   * - ``u_tile_x2``
     - 0.576, 218.700
     - N
     - channel H2
   * - ``u_tile_x3``
     - 0.576, 327.780
     - N
     - channel H3
   * - ``u_tile_y0``
     - 178.824, 109.620
     - FN
     - channel H1, under TOP
   * - ``u_tile_y1``
     - 178.824, 0.540
     - FN
     - channel H0
   * - ``u_tile_y2``
     - 357.144, 109.620
     - FN
     - channel H1, under the notch
   * - ``u_tile_y3``
     - 357.144, 0.540
     - FN
     - channel H0

Inside each tile's pin group the taps, configuration, scan and reset sit on
the side towards the tile's middle and the window, symbol and gradient pins
on the side towards its edge. The pin group spans x = 103.2 to 149.7 um on an
X tile, 195.9 to 242.6 um on a Y tile of the first column (under TOP) and
374.4 to 421.0 um on the second, and the tile clock pin stands at its middle
(x = 125.3, 220.4 and 398.7 um).

Channels and TOP
----------------

.. list-table::
   :header-rows: 1

   * - channel
     - x (um)
     - y (um)
     - width (um)
   * - H0, between the lower and upper tile rows
     - 0.540 to 523.476
     - 97.740 to 109.620
     - 11.880
   * - H1, between X1 and X2, then under TOP and the notch
     - 0.540 to 523.476
     - 206.820 to 218.700 (218.160 east of the X column)
     - 11.880 (11.340)
   * - H2, between X2 and X3
     - 0.540 to 178.824
     - 315.900 to 327.780
     - 11.880
   * - H3, between X3 and the north edge
     - 0.540 to 178.824
     - 424.980 to 436.860
     - 11.880
   * - V0, between the X column and the Y block or TOP
     - 166.896 to 178.824
     - 0.540 to 436.860
     - 11.928
   * - V1, between the Y columns
     - 345.144 to 357.144
     - 0.540 to 206.820
     - 12.000

TOP is x = 178.824 to 261.468 um and y = 218.160 to 436.860 um, 82.644 x
218.700 um (18,074 um2).

Data flow across the channels
-----------------------------

Tiles block M1 to M6 and M7 runs north-south, so every horizontal top net
runs in a channel on M2, M4 or M6, and every net that leaves TOP for the
second Y column has only H1 and H0 to cross the notch's west edge. In run
``top-r3`` all of that traffic took H1 (477 nets that must use it against 432
M4 and M6 tracks), global routing left 14,571 overflows at the corner of TOP
and the notch, and the router detoured a window net to 664 um. H0 carried 5
nets there.

Buses per tile at ``TAPS`` = 3, from the tile's transport registers: reset
1, control 4 (window valid, block mark, configuration write and commit),
window 117 (96 sample bits with the configuration address and data), symbols
21 and gradients 50, and 121 taps per polarization.

The floorplan now splits the south leg's traffic between the two channels:

* The far Y column's lower tile (``u_tile_y3``) is fed through H0. Its
  window, control, reset and gradient transport registers stand in H0 5 um
  west of the notch's x, under TOP. From TOP their nets fall straight over
  ``u_tile_y0`` on M7, and on to the far tile's pins H0 is the only short
  way.
* H1 east of TOP then carries the upper far tile's buses, the outputs of the
  Y lanes, and half of the Y taps.
* The Y tap transport register is split by bit: the lower half of the bus
  stands in H1 and the upper half in H0, each spread in bit order along its
  channel under TOP (x = 181.8 to 259.0 um). Each half's tree then runs east
  along its own channel and reaches the tile of the other row on M7. Up to
  run ``top-r8`` each half stood 5 um east of the first Y column's tap
  pins, which lie within 8 um, so that every tap bit crossed ``u_tile_y0``
  on the same 8 um of M7; global routing of the same placement with the
  halves spread left 2,547 overflows instead of 4,089 (run ``top-r9``).
* West of V0, H1 carries the X tap trunk's inputs and H2 the buffers that
  feed the trunk's upper half, so the 257 sample bits enter at the mouths of
  H0 (100), H2 (49, with the reset and the sample valid) and H3 (107), and
  none at H1.

``track_budget.tcl`` counts, on the placed database, every signal net that
must cross a cut line of the L: a net with pins on both sides. A net whose
pins on one side all lie in one open span of the line must use that span.
Capacity is the tracks of the layers that cross the line there (M4 and M6
across a vertical line, M5 and M7 across a horizontal one, M7 also over the
tiles), less every track that a supply shape covers at the line. M2 carries
every row's rails and the cells' pins and is listed but not counted. M3
counts at half. A cut passes when each
span's fixed demand stays within 85% of its tracks and the whole line's within
85% of its sum. ``make top-budget`` and the flow run it before the trees are
built, and the flow stops when a cut fails. On the placement of ``top-r3`` it
fails at H1 under the notch.

Placement of the top's cells
----------------------------

The top's cells fall into three groups, all found by instance name:

* Port registers (``u_port_*``) stand at their pins.
* Transport registers (``u_xport_*``) stand in the channels. Those of a tile
  (reset, control, window, symbols, gradients) sit in the channel at the
  tile's pin group, except the reset, control, window and gradient registers
  of the lower far Y tile (``u_tile_y3``), which stand in H0 5 um west of
  the notch's x (about x = 257 um, under TOP). The sample transport
  registers stand in V0 at the height of their port registers. The X tap
  transport register stands in H1 at the x of the X tiles' tap pins (about
  x = 107 to 125 um). The Y tap transport register is split by bit: the
  lower half stands in H1 and the upper half in H0, each spread in bit
  order from 3 um east of TOP's west edge to 3 um west of the notch (x =
  181.8 to 259.0 um; up to run ``top-r8`` both stood 5 um east of the first
  Y column's tap pins, about x = 234 um).
* Everything else is the top's own logic and is placed in TOP.

``place.tcl`` runs these steps:

#. ``scan_en`` gets a buffer at its pin, so the port drives one load. Every
   other input that reaches more than its port register (the AHB-Lite
   address phase, the resets and the scan inputs) gets a BUFx4 at its pin
   as well.
#. Every cell of a port or tile transport register (flop, output inverter
   and clear gate) is put at the mean position of the tile pins and port
   pins on its nets, or at the fixed coordinate of its group. Cells of other
   groups do not count, nor do the clock, scan enable and clear nets.
#. The other cells are spread at random over TOP, and the legalizer places
   everything. Each register lands on the free site nearest its target, in
   the channel beside its pin group or at its edge. The registers are then
   fixed.
#. Two hard placement blockages cover every row outside TOP, and global
   placement runs, so the top's own logic can only go into TOP.
#. The blockages are removed, the registers are released, and the legalizer
   runs again.
#. The scan enable gets a planned tree of three levels: the SE pins (and the
   tiles' ``scan_en`` pins) are grouped by 20 um square under a BUFx4 at the
   mean of each group, the group buffers by 80 um square under a BUFx8, and
   the port buffer (BUFx16f) drives those. The flow reads
   ``constraints/aeq_flow.sdc``, which leaves ``scan_en`` free, so repair
   sees and buffers the whole tree. Sign-off's modes hold it by case
   analysis.
#. Electrical repair and setup repair at SS run, and the legalizer finishes.

Repair can put buffers anywhere, the channels included.

Run ``top-r2`` showed the placement of that time spreading the transport
registers far along the channels (``u_xport_win_y2`` from x = 109 to 450 um),
so that their nets crossed the tiles, and global routing overflowed (257,926).
The legalizer was not the cause. Each register's target was the mean of the
pins on its nets, placed cells of other groups included: the X and Y window
registers of a lane share their inputs and the configuration bits reach all
eight tiles, so a Y tile's registers were pulled towards the X tile placed
before them. The tap registers counted the tiles' clock pins, which put the
X tap registers at the corner of V0 and H1, 47 um east of the X tiles' tap
pins. With targets from the group's own tile pins alone, every tile's
registers land within the 47 um of its pin group (run ``top-r3``,
``runs/aeq_top_r3.rst``).

The floorplan stage has already swapped every DFFHQN for the SDFH of the same
drive and Vt, with SE on ``scan_en``, so placement and its timing see the
scan flops. The four flops of the reset synchronizers (DFFASRHQN) have no
scan twin and stay out of the chains.

A second stage, ``place_repair.tcl``, runs setup repair once more on the
legalized placement with a margin of 15 ps; the first repair stops a few ps
short on the tap update. Two placed runs (``TAPS`` = 3, tile views from the
placed tile, ideal clocks, placement parasitics) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-p1``
     - ``top-p2``
   * - tile outline (um)
     - 155.520 x 93.150
     - 180.036 x 97.200
   * - ABC script of the top's synthesis
     - speed
     - area
   * - top cells (without taps and end caps)
     - 32,364, 4,547 um2
     - 35,714, 4,620 um2
   * - utilization of TOP
     - 18.8%
     - 15.5%
   * - SLVT share of the top's cells
     - 5.0%
     - 21.3%
   * - setup WNS and TNS at SS
     - -264.6 ps, -612.1 ns
     - +0.4 ps, 0
   * - setup WNS at FF
     - -64.3 ps
     - +344.3 ps
   * - hold WNS at SS and FF (before hold repair)
     - -7.5 ps, -9.9 ps
     - -7.6 ps, -9.9 ps

In ``top-p1`` the worst paths were ``scan_en``, timed as an ``hclk`` input
into every flop of both domains, then the tap update's sum and step multiply
(about 240 ps over) and the AHB read decode (153 ps over). The functional SDC
now holds ``scan_en`` at 0, and ABC's area script took the tap update in. In
``top-p2`` the first repair ended at -45.9 ps on the tap update's step
multiply and accumulate, and the second at +0.4 ps. The FF figures lack wire
capacitance, because the layer RC is only set for the first corner. TOP is
larger than the top's logic needs, because its size follows from the tile
outline.

Notes on what failed before this order was found:

* Fences are not used. With fences the global placer diverged, and when
  global placement ran without them and the fences were restored for
  legalization, the legalizer stopped with DPL-0017 (cannot place instance)
  on a cell of the top's logic. Without a fence the placer spreads that logic
  over the channels, and a cell that lands more than the legalizer's search
  window (500 sites or 100 rows, 27 um either way) from its fence cannot be
  moved into it.
* Registers left stacked on their targets, each port's or pin's cells on one
  spot, form spots of many times the row capacity. Global placement diverged
  twice with them (overflow above 1.2 and rising), and converged once they
  were legalized first.
* The legalizer cannot place the registers on their own while the other
  cells are unplaced, because it takes every unplaced cell to stand at the
  origin and stalls. Hence the random start in TOP.
* Timing-driven global placement is off. Its repair re-evaluated the driving
  cell of ``scan_en``, and then the parasitics of its 5,900-pin net, after
  every move, and made no progress in ten minutes. The clock ports get a zero
  input transition for the same reason, because the clocks stay ideal until
  their trees are built.

Scan chains
-----------

``scan_stitch.tcl`` stitches the chains on the placed database. Each of the
four core chains enters ``u_tile_x0`` straight from its ``scan_in[k]`` pin and
runs through the eight tiles in the order that the RTL already connects them
(``u_tile_x0`` to ``u_tile_x3``, then ``u_tile_y0`` to ``u_tile_y3``), so that
every tile's scan inputs keep their RTL drivers. From ``u_tile_y3``'s
``scan_out[k]`` it takes a quarter of the top's ``clk`` flops and leaves at
``scan_out[k]``. The fabric chain takes every ``hclk`` flop.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - segments
     - flops
   * - 0 to 3
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,510 in each tile, then top (1,279 or 1,280)
     - 13,359 or 13,360
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - top (775)
     - 775

* The top's flops are ordered along a Hilbert curve over the die and cut into
  four runs of equal length, so each core chain's top segment is a compact
  region and neighbours in a chain are neighbours on the die. A segment runs
  in the direction that puts its ends nearer the pins it joins.
* Each synchronizer's second stage follows its first stage directly in the
  chain, so a first stage drives only its second stage, and no segment ends
  on a first stage (a cut moves past it).
* The fabric chain enters through a buffer at its ``scan_in`` pin. Every
  chain leaves through a buffer at its ``scan_out`` pin, which replaces the
  tie cell that held the port low.
* The script then traces every chain from its pins through buffers, flops and
  tiles, takes the tiles' own chain lengths from the tile database, and writes
  the map for the scan shift simulation to ``build/aeq/scan_chains.txt``
  (chain, length, inversions, segments in shift order). SDFH has only QN, so
  the data inverts at every flop.

Routing
-------

Top signals use M2 to M7 and the clock trees M4 to M7, and M8 and M9 carry
only the supply. Over a tile only M7 is free, because the tile's abstract
blocks M1 to M6. Global routing keeps 95% of M4 to M7, because the channels'
track budgets below count every track there and H1 west of V0 is planned at
90%. M2 and M3 serve the cells' pins and keep the platform's reserve of 25%.
The technology LEF states no antenna rules, so the antenna check can only
confirm that nothing is flagged. After detailed routing the rows get plain
filler cells only, since decap cells placed after routing can break spacing to
the wires.

Channel use after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/analysis/channel_use.py`` measures, from a routed DEF, the share of
each layer's tracks that the wires take in every 10 um of H0 and H1, and
lists the detoured nets. On the final routes of run ``top-r6`` (supply
shapes not subtracted, so about 90% is a full layer)::

    H1, x 270 to 280 um:  M4 88%  M6 81%      H0, x 270 to 280 um:  M4 82%  M6 75%
    H1, x 290 to 300 um:  M4 87%  M6 85%      H0, x 290 to 300 um:  M4 83%  M6 72%
    147 detoured nets

Both channels between the two Y columns are full on their horizontal layers,
and the track budget (66% at the notch's west edge) did not foresee it: 147
nets run more than twice their pins' spacing, nearly all between H0 and H1
under TOP (x = 215 to 250 um), where the Y tap registers, the pin groups of
``u_tile_y0`` and ``u_tile_y1`` and the far column's registers meet. Their
direct way up over ``u_tile_y0`` on M7 is about 55% used there; the router
instead takes them east along H0, up V1 on M3 and back west along H1, 360
to 690 um. The outline leaves no room to widen the channels (12 um at most)
or to add a strip of top logic along H1 (the bounding box would pass the
232,400 um2 goal). The routed top therefore gets repeaters on those routes
after detailed routing (``flow/aeq/detour_buffers.tcl``, run ``top-r7``).

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``in_data[99:0]``
     - west
     - M4
     - mouth of H0
   * - ``in_data[148:100]``, ``rst_n``, ``in_valid``
     - west
     - M4
     - mouth of H2
   * - ``in_data[255:149]``
     - west
     - M4
     - mouth of H3
   * - ``out_data[39:0]``
     - notch west
     - M4
     - at the inner corner (lanes 0 and 1 come up from the south)
   * - ``out_data[59:40]``, ``out_data[79:60]``
     - notch west
     - M4
     - level with H2 and H3
   * - ``out_valid``, ``out_data[119:80]``
     - notch south
     - M5
     - 36 to 45 um east of the inner corner, above ``u_tile_y0``
   * - ``out_data[159:120]``
     - notch south
     - M5
     - above the pin group of Y lanes 2 and 3
   * - ``clk``
     - notch west
     - M4
     - 9 um above the inner corner, at the foot of TOP
   * - scan, AHB-Lite, ``hclk``, ``hresetn``
     - south
     - M5
     - at the foot of V0, every second track

Sample pins sit on every second track (0.096 um), so the 107 pins at the
mouth of H3 take 10.2 um of its 11.88 um. Output pins sit on every third
track (0.144 um).

Track budget
------------

We count tracks in each channel on the routing layers that the top may use
across it. Horizontal buses use M4 and M6. M2 is left to the cells and not
counted, and M8 and M9 carry only supplies. Over a tile only M7 is free, and
it runs north-south.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks in 11.880 um
     - tracks in 11.340 um
     - tracks in 11.988 um
   * - M3 (vertical)
     - 0.036
     -
     -
     - 333
   * - M4 (horizontal)
     - 0.048
     - 247
     - 236
     -
   * - M5 (vertical)
     - 0.048
     -
     -
     - 249
   * - M6 (horizontal)
     - 0.064
     - 185
     - 177
     -
   * - M7 (vertical)
     - 0.064
     -
     -
     - 187

The grid takes its share, as set out under Power below:

* An M6 strap pair in a channel takes 12 M6 tracks.
* Where an M5 strap pair crosses a channel, its via stacks land on M4 at every
  rail, which blocks about 2 of every 11 M4 tracks at that x (18%). A bus
  meets this at the first strap it crosses, so the loss applies to the whole
  channel. We therefore keep the grid out of the bus passages (see Power),
  and the budgets below count the full 432 (or 413) tracks there.
* M7 strap pairs on a 10.8 um pitch take 22 of every 169 M7 tracks (13%).

Buses per tile at ``TAPS`` = 3, from the tile's pins:

* channel bus: reset 1, window 98, configuration 23, symbols 21, gradients 50,
  scan 9, in all 202;
* tap bus: 121 per polarization, one trunk on M7.

Other buses: 257 sample bits with ``clk`` and ``rst_n``, and 99 fabric and scan
ports at the foot of V0.

.. list-table::
   :header-rows: 1

   * - passage
     - tracks
     - buses
     - wires
     - use
   * - H0 west of V0
     - 432
     - X0 bus 202, samples 64
     - 266
     - 62%
   * - H1 west of V0
     - 432
     - X1 bus 202, samples 64, X taps 121
     - 387
     - 90%
   * - H2 west of TOP
     - 432
     - X2 bus 202, samples 65, ``clk`` and ``rst_n``
     - 269
     - 62%
   * - H3 west of TOP
     - 432
     - X3 bus 202, samples 64
     - 266
     - 62%
   * - cut between the X column and TOP (H0 to H3)
     - 1,728
     - four X buses 808, samples 257, X taps 121, clock and reset 2
     - 1,188
     - 69%
   * - V0 south of H1, northbound (M3 at half, M5, M7)
     - 574
     - X0 bus 202, H0 samples 64, fabric and scan 99
     - 365
     - 64%
   * - M7 over the X tap pins (x = 118.1 to 135.6 um)
     - 237
     - X tap trunk 121
     - 121
     - 51%
   * - M7 over ``u_tile_y0`` (x = 192.6 to 282.0 um)
     - 1,216
     - Y1 bus 202, Y3 bus 181, Y tap trunk 121
     - 504
     - 41%
   * - H1 under the notch, TOP to the Y2 pins
     - 413
     - Y2 bus 181, Y taps 121
     - 302
     - 73%
   * - H0 between the Y rows, Y1 pins to the Y3 pins
     - 432
     - Y3 bus 181
     - 181
     - 42%

Notes on the table:

* Each X tile's bus runs from its pin group east across V0. The samples run
  the whole channel from the west edge to their transport registers in V0.
* The X tap transport register stands in H1 at the x of the X tap pins. Its
  121 inputs come west along H1 from TOP, and its outputs run north and south
  on M7 over the tap pins of all four X tiles.
* The Y symbols of lanes 2 and 3 (21 wires each) rise straight to the notch
  south edge above them, so 181 of the 202 wires of those tiles run west.
  The Y3 bus runs west along H0 and rises on M7 over ``u_tile_y0`` with the
  Y1 bus, straight into TOP.
* The Y tap transport register stands in H1 under TOP, at the x of the tap
  pins of ``u_tile_y0``. The trunk falls on M7 over the pins of lanes 0 and 1,
  runs east along H1 to the pins of lane 2, and falls on M7 over
  ``u_tile_y2`` to lane 3.
* H1 west of V0 is the fullest passage, at 90% with M2 as the only reserve.
  If global routing overflows there, half of the X tap register moves to H2,
  which brings both channels to 76%. Taps sent in two halves over two cycles
  (the loop's tenth cycle) would save another 60 wires.

Power
-----

The tiles have their own M1/M2 rails and M5/M6 straps, with the M6 straps as
their supply pins. The top adds:

* M1 and M2 rails on every top row;
* M5 strap pairs (0.12 um, every 6.384 um) and M6 strap pairs (0.288 um,
  every 13.632 um). The M5 pitch is a 28th of the tile column pitch and
  the M6 pitch an eighth of the tile row pitch, each snapped to its tracks,
  so a pair runs close to the middle of each vertical and each horizontal
  channel;
* M7 strap pairs (0.544 um, every 10.8 um) everywhere, which land on the tile
  supply pins (M6) over each tile and on the M6 straps elsewhere;
* an M8 and M9 mesh (1.6 um straps, a VDD and VSS pair every 5.4 um), with
  the M9 straps as the supply pins where the bumps connect.

V6 cuts stand on a 0.078 um pitch and V8 cuts on 0.114 um, because the default
arrays break the deck's spacing rules.

The grid is the same in every channel. Earlier floorplans removed the M5
and M6 straps from the bus passages, whose M4 landings block about one M4
track in five where a strap crosses a channel, and fed the rails there from
the passages' ends. Run ``top-r4`` kept only one M5 strap pair in about
40 um of each passage, and sign-off's drop check read 14.1% on VDD at clock
buffers in H1 west of V0, 30 um from the nearest strap: the rails (M1 and M2
in parallel, about 28 ohm/um) cannot carry a register group's current that
far. With the whole grid, every channel still passes the track budget: a
channel of 11.88 um keeps 203 M4 tracks where a strap crosses it and 175 M6
tracks, and the fullest cut (H1 at the notch's west edge, 282 nets in
``top-r4``) is at 75% of those.

M8 and M9 carry nothing but the supply, so their density costs no signal
track. With a pair every 21.6 um (run ``top-r5``), the drop check read 4.2%
at ``u_tile_x3``. The largest currents (9 mA) ran in the M9 straps next to the
bump feed points, up to 10.8 um to the next M8 strap of their net, so most
of the drop was in M9 and M8 near the bumps. A pair every 5.4 um gives each
rail four times the metal on both layers and an M8 crossing every 5.4 um
along each M9 strap. The M9 pairs stand 0.6 um west of the M8 pattern, so
that the last pair of the north leg fits inside the notch's west edge.

With the denser mesh, the worst drop moved to the register clusters near the
inner corner (3.0%, the sample transport registers at (205, 210) um and the X
output registers along the notch's west edge). Their current reaches the M5
straps through the rail-to-M5 via stacks, which have a single cut on every
level (V2 to V4, about 46 ohm), and at a 12.7 um M5 pitch one stack carried
0.17 mA (8 mV). Halving the M5 pitch doubles the stacks. M5 is vertical, so
the extra straps take 2.5% more of the M5 tracks in TOP, and each cut of a
horizontal channel still loses the same M4 tracks to one strap pair.

pdngen ends the M7 straps of the channels at the nearest M8 strap, so their
ends moved with the M8 pitch, and the changed grid needs a new detailed
route. A trial with ``top-r5``'s placement and this grid
(``make top-regrid``, then ``signoff --only ir``) read 1.95% on VDD and
2.16% on VSS, both at tiles (``u_tile_x3`` and ``u_tile_y1``), with a median
cell drop of 1.8 mV.

The supply is fed from a bump array on M9. Each rail has a 16 um bump
every 43.2 um in x and y, centred on one of its own M9 straps, and the two
rails are offset by half that pitch, so the bumps form a checkerboard (90 VDD
and 90 VSS bumps on the L). A bump is a pad above M9 with V9 cuts onto every
M9 strap of its net that runs under it, three at the 5.4 um pitch. Sign-off's
drop check takes three feed points on each of those straps, 6 um apart,
because M9 is thin and one point a bump overstates the drop. ``bumps.tcl``
writes these points as the ``[power]`` sources of ``signoff/aeq.toml`` from
the grid (``make top-bumps``). The static drop limit at this level is 2.25%,
taking 2 mW for each SRAM.

Clocking
--------

``clk`` enters on the notch's west edge 9 um above the inner corner, at the
foot of TOP. The tile clock pin stands in the middle of the east half of the
tile's north edge (tile x = 124.740 um), so the tree's leaves at the tiles
are:

.. list-table::
   :header-rows: 1

   * - tiles
     - clock pin (um)
   * - ``u_tile_x0`` to ``u_tile_x3``
     - x = 125.3, y = 97.740, 206.820, 315.900, 424.980
   * - ``u_tile_y0``, ``u_tile_y1``
     - x = 220.4, y = 206.820, 97.740
   * - ``u_tile_y2``, ``u_tile_y3``
     - x = 398.7, y = 206.820, 97.740

``hclk`` enters at the foot of V0 with the AHB-Lite ports and serves only the
register block in TOP.

``cts.tcl`` builds the trees from groups, all found by query:

* Every load of a clock joins one group: each tile clock pin on its own,
  each clock gate (moved to the middle of its registers, with its subtree
  from the tree builder), and clusters of port, transport or TOP registers
  within 15 um of each other, split until a cluster spans 60 um at most,
  each under one buffer at its middle.
* The root stands at the middle of the groups' bounding box, in TOP. A
  BUFx16f at the pin and a BUFx12f every 40 um bring the port to it.
  Repeaters never stand over a tile or in the notch; they move back to the
  last free row.
* A spine runs north and south from the root. The groups on each side are
  put into rows no taller than 12 um, and each row gets a buffer on the
  spine and a branch along its channel, to which each group connects
  directly.
* The tree builder then runs once, on the cluster and gate nets alone, so
  that the trunk stays as placed.
* Every group is balanced to the latest group as built (a tile, whose pin
  carries the insertion delay of its Liberty view): a chain of BUFx4 between
  the branch and the group is sized so that its worse error over SS and FF
  is least. The chains are SLVT, because their delay scales from SS to FF as
  the trunk's does; LVT chains left the padded groups up to 50 ps early at
  FF.
* Clock wires are estimated with the mean RC of M4 to M7, the layers of the
  trunk and the leaf trees, per corner.
* After the tree, the SDC is read again with ``clock_tree_built`` set, so
  every port budget counts from the mean arrival at the registers, and
  setup and hold are repaired at SS and FF, with ``scan_en`` free so that
  the shift paths are repaired too.

``scripts/checks/clock_groups.tcl`` (``make check-clock-groups``) reports
insertion and skew of every group at SS and FF on the routed top, and fails
when a group's skew exceeds the port skew limit of 45.5 ps.

Inside the tile, ``flow/aeq_tile/cts.tcl`` builds the tile's own tree from its
clock pin with BUFx12 (LVT) buffers, routed on M4 to M6. The tile's SRAMs hang
on its register tree, not on a macro tree of their own. On the routed tile
(run ``tile-r3``) the mean arrival at the tile's registers is 256.1 ps at SS
and 150.1 ps at FF.
