Floorplan and clocking of aeq
=============================

The top ``aeq`` is an L. Its bounding box is W x H, and the north-east
quarter (W/2 x H/2) is left to the subcarrier's carrier-recovery block. The
four X tiles stand in the west leg, the four Y tiles fill the south leg, and
TOP, the top's own logic, is the half column between the X tiles and the
notch. Samples enter on the west edge, each polarization's outputs leave on
the notch edge beside its tiles, and AHB-Lite enters on the south edge.

The scripts are ``flow/aeq/floorplan.tcl`` (outline, tiles, pins, fences),
``flow/aeq/pdn.tcl`` (power grid) and ``flow/aeq/place.tcl``. They take the
tile's size from its abstract, so the numbers below follow the tile outline
of 135.000 x 80.190 um (2,500 sites by 297 rows).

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

* across: floor((135.000 + 12) / 0.054) = 2,722 sites, 146.988 um, so a
  vertical channel is 11.988 um;
* up: floor((80.190 + 12) / 0.270) = 341 rows, 92.070 um, so a horizontal
  channel is 11.880 um.

The core keeps a margin of two rows (0.540 um) from every die edge, the
notch edges included, so that the outermost rails and the pins stay apart.

* W = 2 x 0.540 + 2 x 146.988 + 135.000 = 430.056 um (three tile columns).
* H = 2 x 0.540 + 4 x 92.070 = 369.360 um (four tile rows).
* The notch starts at (W/2, H/2) = (215.028, 184.680). W/2 falls in the middle
  of the second tile column, and H/2 on the channel above the upper Y row.
* The L covers 3/4 x W x H = 119,134 um2. The eight tiles take 86,605 um2 of
  it (73%).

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
     - 0.540, 0.540
     - N
     - channel H0
   * - ``u_tile_x1``
     - 0.540, 92.610
     - N
     - channel H1
   * - ``u_tile_x2``
     - 0.540, 184.680
     - N
     - channel H2
   * - ``u_tile_x3``
     - 0.540, 276.750
     - N
     - channel H3
   * - ``u_tile_y0``
     - 147.528, 92.610
     - FN
     - channel H1, under TOP
   * - ``u_tile_y1``
     - 147.528, 0.540
     - FN
     - channel H0
   * - ``u_tile_y2``
     - 294.516, 92.610
     - FN
     - channel H1, under the notch
   * - ``u_tile_y3``
     - 294.516, 0.540
     - FN
     - channel H0

Inside each tile's pin group the taps, configuration, scan and reset sit on
the side towards the tile's middle and the window, symbol and gradient pins
on the side towards its edge. On an X tile the tap pins therefore lie at
x = 73 to 97 um, and on a Y tile of the first column at x = 186 to 209 um,
under TOP.

Channels and TOP
----------------

.. list-table::
   :header-rows: 1

   * - channel
     - x (um)
     - y (um)
     - width (um)
   * - H0, between the lower and upper tile rows
     - 0.540 to 429.516
     - 80.730 to 92.610
     - 11.880
   * - H1, between X1 and X2, then under TOP and the notch
     - 0.540 to 429.516
     - 172.800 to 184.680 (184.140 east of the X column)
     - 11.880 (11.340)
   * - H2, between X2 and X3
     - 0.540 to 147.528
     - 264.870 to 276.750
     - 11.880
   * - H3, between X3 and the north edge
     - 0.540 to 147.528
     - 356.940 to 368.820
     - 11.880
   * - V0, between the X column and the Y block or TOP
     - 135.540 to 147.528
     - 0.540 to 368.820
     - 11.988
   * - V1, between the Y columns
     - 282.528 to 294.516
     - 0.540 to 172.800
     - 11.988

TOP is x = 147.528 to 214.488 um and y = 184.140 to 368.820 um, 66.96 x
184.68 um. Its east 6.48 um is the strip of the output port registers of the
X symbols, so the top's own logic is fenced to 60.48 x 184.68 um
(11,169 um2).

Fences, found by query:

* ``top``: every top cell that is neither a port register (``u_port_*``) nor a
  transport register (``u_xport_*``).
* ``port_west_0`` to ``port_west_3``: a 6.48 um strip at the mouth of each
  west channel, for the sample port registers whose pins enter there.
* ``port_notch_west``: the strip along the notch west edge, for ``out_data[79:0]``.
* ``port_notch_south``: a 4.05 um strip along the notch south edge, for
  ``out_data[159:80]`` and ``out_valid``.

Transport registers, repeaters and the clock tree belong to no fence, so the
placer puts them in the channels beside the pins that they serve. Buffers
that repair adds join the fence of a neighbour or of the place where they
land, because the legalizer would otherwise push them out of every fence.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``in_data[63:0]``
     - west
     - M4
     - mouth of H0
   * - ``in_data[127:64]``
     - west
     - M4
     - mouth of H1
   * - ``in_data[191:128]``, ``rst_n``, ``clk``, ``in_valid``
     - west
     - M4
     - mouth of H2, the one nearest the middle of TOP
   * - ``in_data[255:192]``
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
     - at the inner corner
   * - ``out_data[159:120]``
     - notch south
     - M5
     - above the pin group of Y lanes 2 and 3
   * - scan, AHB-Lite, ``hclk``, ``hresetn``
     - south
     - M5
     - at the foot of V0, every second track

Sample and output pins sit on every third track (0.144 um), so a group of 65
takes 9.2 um of its 11.88 um mouth.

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

Buses per tile at ``TAPS`` = 4, from the tile's pins:

* channel bus: reset 1, window 130, configuration 23, symbols 21, gradients 50,
  scan 9, in all 234;
* tap bus: 161 per polarization, one trunk on M7.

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
     - X0 bus 234, samples 64, share of the X taps 40
     - 338
     - 78%
   * - H1 west of V0
     - 432
     - X1 bus 234, samples 64, X taps 40
     - 338
     - 78%
   * - H2 west of TOP
     - 432
     - X2 bus 234, samples 65, ``clk`` and ``rst_n``, X taps 40
     - 341
     - 79%
   * - H3 west of TOP
     - 432
     - X3 bus 234, samples 64, X taps 41
     - 339
     - 78%
   * - cut between the X column and TOP (H0 to H3)
     - 1,728
     - four X buses 936, samples 257, X taps 161, clock and reset 2
     - 1,356
     - 78%
   * - V0 south of H1, northbound (M3 at half, M5, M7)
     - 574
     - X0 bus 234, H0 samples 64, fabric and scan 99
     - 397
     - 69%
   * - M7 over the X tap pins (x = 73 to 97 um)
     - 313
     - X tap trunk 161
     - 161
     - 51%
   * - M7 over ``u_tile_y0`` (x = 147.5 to 214.5 um)
     - 910
     - Y1 bus 234, Y3 bus 213, Y tap trunk 161
     - 608
     - 67%
   * - H1 under the notch, TOP to the Y2 pins
     - 413
     - Y2 bus 213, part of the Y taps 74
     - 287
     - 69%
   * - H0 between the Y rows, Y1 pins to the Y3 pins
     - 432
     - Y3 bus 213, the other Y taps 87
     - 300
     - 69%

Notes on the table:

* Each X tile's bus runs from its pin group east across V0. The samples run
  the whole channel from the west edge. The X tap trunk runs north-south on M7
  over the tap pins of all four X tiles, and its 161 wires leave TOP through
  the four west channels, about 40 in each.
* The Y symbols of lanes 2 and 3 (21 wires each) rise straight to the notch
  south edge above them, so 213 of the 234 wires of those tiles run west.
  The Y3 bus runs west along H0 and rises on M7 over ``u_tile_y0`` with the
  Y1 bus, straight into TOP.
* The Y tap trunk falls on M7 from TOP over the pins of lanes 0 and 1, and
  reaches the pins of lanes 2 and 3 from both ends: 74 wires along H1 under
  the notch and 87 along H0. Either way a horizontal stretch is needed,
  because the second Y column does not stand under TOP.
* The cut between the X column and TOP is the binding one: every X tile bus,
  every sample and the X taps cross the east edge of the X column, and only
  the four channels let horizontal wires through. At 78% it holds, with M2
  as the only reserve. If global routing overflows there, taps sent in two
  halves over two cycles (the loop's tenth cycle) save 80 wires and bring the
  cut to 74%.

Power
-----

The tiles have their own M1/M2 rails and M5/M6 straps, with the M6 straps as
their supply pins. The top adds:

* M1 and M2 rails on every top row;
* M5 strap pairs (0.12 um, every 10.512 um) and M6 strap pairs (0.288 um,
  every 11.520 um). The M5 pitch is a fourteenth of the tile column pitch and
  the M6 pitch an eighth of the tile row pitch, so a pair runs up the middle
  of each vertical channel and along the middle of each horizontal one;
* M7 strap pairs (0.544 um, every 10.8 um) everywhere, which land on the tile
  supply pins (M6) over each tile and on the M6 straps elsewhere;
* an M8 and M9 mesh (1.6 um, every 21.6 um), with the M9 straps as the supply
  pins where the bumps connect.

V6 cuts stand on a 0.078 um pitch and V8 cuts on 0.114 um, because the default
arrays break the deck's spacing rules.

Four bus passages carry no M5 or M6 supply: the west channels and V0 north of
``u_tile_x1``, H0 west of V0, and the stretches of H1 and H0 between the
middle of the first Y pin groups and the second Y column. The grid generator
lays its straps uniformly, so ``pdn.tcl`` removes the straps, via stacks and
landing pads inside these boxes after it has run, and then checks that both
supply nets are in one piece. The rails there are fed from TOP and from the
straps beyond each passage. They carry only port registers, transport
registers and repeaters, so the longest unfed rail (about 140 um of M1 and
M2 in parallel, roughly 4 ohm) drops well under 1 mV.

The static drop limit at this level is 2.25%, taking 2 mW for each SRAM; it
has not been analysed yet.

Clocking
--------

``clk`` enters at the mouth of H2, level with the middle of TOP, and its tree
root stands in TOP. The tile clock pin is the middle pin of each group (tile
x = 101.244 um), so the tree's leaves at the tiles are:

.. list-table::
   :header-rows: 1

   * - tiles
     - clock pin (um)
   * - ``u_tile_x0`` to ``u_tile_x3``
     - x = 101.784, y = 80.730, 172.800, 264.870, 356.940
   * - ``u_tile_y0``, ``u_tile_y1``
     - x = 181.284, y = 172.800, 80.730
   * - ``u_tile_y2``, ``u_tile_y3``
     - x = 328.272, y = 172.800, 80.730

The farthest, ``u_tile_y3``, is about 220 um from the nearest corner of TOP.
The tree must balance these pins, each with the tile's own insertion delay,
against the top's flops. ``hclk`` enters at the foot of V0 with the AHB-Lite
ports and serves only the register block in TOP, about 190 um north of the
pin. The trees have not been built yet.
