Own checks
==========

Four scripts cover what the sign-off command does not measure. They live in
``scripts/checks`` and run from ``make own-checks`` (``scripts/checks/checks.mk``).
Each writes ``build/checks/NAME.txt``, whose last line is ``PASS NAME`` or
``FAIL NAME`` with the reason, and exits non-zero on a failure or when an input
is missing.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - passes when
   * - ``scan-shift``
     - Traces every chain of the tile and of the top through the netlists
       written from the databases, then shifts a random pattern through all
       chains at once with ``scan_en`` at 1 in Verilator, from a random start
       state, and finds the delay and polarity with which the pattern comes
       out. Every tile instance is simulated from the tile netlist.
     - Each pattern comes out after exactly the traced length, with the
       polarity of the traced inversion count. Every scan flop is in one
       chain, every tile chain is used once, no chain net has two drivers,
       and the top's chain map agrees.
   * - ``reset-x``
     - Four-state simulation in Icarus, once of the RTL and once of the top's
       netlist with the tiles as RTL. Every input but the clocks and resets
       starts unknown, and both resets are held low (16 core and 4 fabric
       cycles). ``scan_en`` and the bus controls (``in_valid``, ``ahb_hsel``,
       ``ahb_htrans``, ``ahb_hready``) become known and idle two edges before
       the release, as AHB-Lite asks of a master in reset. The sample data
       stays unknown for 64 cycles more. Five reads follow.
     - ``out_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known at every
       edge of their clock for 1,200 core cycles after the release.
       ``out_data`` and ``ahb_hrdata`` are only reported.
   * - ``flat-timing``
     - OpenSTA with the top netlist and the tile netlist for each of the eight
       instances, the top's SPEF and the tile's SPEF under each instance path,
       the top's SDC of each mode (5% derates, clocks propagated) and 10% on
       the SRAMs as in the tile's SDC. One single-threaded session runs for each
       mode and corner (SS, FF), two at a time. The worst paths into and out
       of the tiles go to ``build/checks/flat-timing/MODE_CORNER.rpt``.
     - Setup and hold WNS are not negative in any session.
   * - ``metrics``
     - Tile utilization, the top's channel widths, the SLVT share of each level
       and of the whole block, the clock arrival at each level's own flops at
       SS and FF, and the tap update loop counted in the netlists.
     - Utilization (cells, taps and SRAMs over the core) is at most 54%, SLVT
       at most 28% of the cells of each level and of the block, each of the
       13 channels at the width of the floorplan's channel table and at most
       12 um, and the loop at most 10 cycles. The clock figures have no
       target.

The make variables ``CHECK_TILE_DB``, ``CHECK_TOP_DB``, ``CHECK_CHAIN_MAP``,
``CHECK_TILE_SPEF``, ``CHECK_TOP_SPEF`` and ``CHECK_TILE_VIEW`` name the
inputs. By default they are the flow's final databases and SPEF files
(``build/aeq_tile/6_final.*``, ``build/aeq/6_final.*``), the top's chain map
and the tile's Liberty views. The kit has one set of extraction rules, so one
SPEF of each level serves both corners. The scripts never write into the
flow's folders, and the targets have no file prerequisites, so a check never
starts a flow stage.

Simulation models come from the kit's Liberty files (``yosys read_liberty``).
The clock gate has no model there, so ``icg_model.v`` is written by hand. The
SRAM is a zero-output stub in the scan check and a four-state model with
unknown unwritten words and unknown idle reads in the reset check. Verilator
is two-state, which is why the scan check also counts drivers.

The tap update loop is counted, not simulated. From the registers that drive
the tile's ``grad_data`` the script walks the top and tile netlists to every
working tap register (``u_fir.taps``) of all eight tiles and counts registers
on the shortest path. The stream sends tap index s 2N-1-s cycles before the
last partial gradient, and the top's accumulator bank rotates once per
gradient, so a tap register k stages away takes its new value k-(2N-1-s)
cycles after the last gradient. The bench's assertion checks the same loop in
simulation.

Runs
----

Every run is from 2026-12-20. The databases were copied from the flow's build
folders at the time given, and the netlists were written from them by
OpenROAD.

.. list-table::
   :header-rows: 1

   * - check
     - databases
     - result
   * - ``scan-shift``, tile
     - ``build/aeq_tile/place.odb`` of 01:44 (placed, stitched)
     - pass: 4 chains of 1,510 flops with 1,510 inversions each, the pattern
       out after exactly 1,510 cycles with true polarity (3 minutes)
   * - ``scan-shift``, tile and top
     - ``build/aeq_tile/place.odb`` of 04:26, ``build/aeq/scan.odb`` of 04:29
       and its chain map
     - pass: top chains of 13,359, 13,359, 13,359, 13,360 and 753 flops (a
       top segment of 1,279 or 1,280 flops, then chain k of each tile in the
       order x0 to x3, y0 to y3, and the ``hclk`` flops alone), each pattern
       out after exactly its length with the polarity of its inversion count.
       The chain map agrees. Building the top model took 16 minutes, the
       13,616 cycles 4.
   * - ``scan-shift``, driver count added
     - the same, then ``build/aeq_tile/route.odb`` of 06:01 and
       ``6_final.odb`` of 06:17, 06:25 and 07:13
     - fail: every tile ``scan_out`` port has two drivers in the netlist (see
       below), while the chains themselves shift correctly
   * - ``scan-shift``, tile and top
     - ``build/aeq_tile/6_final.odb`` of 06:25, the top of the final RTL after
       stitching (chain 4 now 771 flops)
     - fail on the tile's two drivers alone, while all five top chains shift
       correctly and agree with the map
   * - ``scan-shift``, tile
     - ``build/aeq_tile/6_final.odb`` of 07:36, with the old port buffers
       removed
     - pass: 4 chains of 1,510 flops, one driver on each net
   * - ``scan-shift``, tile and top
     - ``build/aeq_tile/6_final.odb`` of 07:36, ``build/aeq/cts.odb`` of
       06:56 (final RTL, tree built) and its chain map
     - pass: top chains of 13,359, 13,359, 13,359, 13,360 and 771 flops, each
       pattern out after exactly its length with the polarity of its
       inversion count (chains 0 to 2 and 4 inverted, chain 3 true), and 14
       minutes to build the top model
   * - ``reset-x``, RTL
     - RTL of commit ``6d0d56d``
     - pass: no control output unknown in 1,200 core and 438 fabric cycles,
       ``out_data`` fully known from core cycle 77 on, and the five reads return
       known data (20 seconds)
   * - ``reset-x``, netlist
     - ``build/aeq/scan.odb`` of 04:29 (synthesized before ``6d0d56d``) with
       the tile RTL
     - fail, then pass: ``ahb_hreadyout`` and ``ahb_hresp`` were unknown at
       the first fabric edge after the release, because ``scan_en`` was still
       unknown there and every scan flop selects on it. The bench now drives
       ``scan_en`` low with the first bus going idle, and then gives the same figures as
       on the RTL (1.5 minutes)
   * - ``flat-timing``, trial
     - netlists of ``build/aeq_tile/place.odb`` and
       ``build/aeq/place_repair.odb``, no SPEF, ideal clocks
     - the script runs in about 5 minutes and 2 GB a session (figures below)
   * - ``flat-timing``, trial
     - ``build/aeq_tile/6_final.odb`` of 07:36 with its SPEF under each of the
       eight instances, ``build/aeq/cts.odb`` of 06:56 (tree built, not
       routed, no SPEF), func at SS only
     - the SPEF path works, in 11 minutes for the session (figures below)
   * - ``metrics``, trial
     - ``build/aeq_tile/place.odb``, ``build/aeq/place_repair.odb``
     - pass: utilization 47.8%, SLVT 0.0% of the tile, 21.3% of the top,
       1.3% of the block, 13 channels at their planned widths, loop 9 cycles
   * - ``metrics``
     - ``build/aeq_tile/6_final.odb`` of 06:17, the placed top of the final
       RTL
     - pass: utilization 49.7%, SLVT 0.5% of the tile (373 of 71,499 cells),
       4.3% of the top, 0.7% of the block, 13 channels at their planned
       widths, loop 9 cycles, tile clock arrival at the flops 254 to 278 ps at
       SS with the tile's SPEF
   * - ``metrics``
     - ``build/aeq_tile/6_final.odb`` of 07:36 with its SPEF,
       ``build/aeq/cts.odb`` of 06:56 (final RTL, tree built, not routed)
     - pass, see the table below
   * - ``reset-x``, RTL and netlist
     - RTL of ``6d0d56d``, ``build/aeq/cts.odb`` of 06:56 with the tile RTL
     - pass on both, with the figures above

The last ``metrics`` run (``build/checks/metrics.txt``) measured:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - target
   * - tile utilization (cells, taps and SRAMs over the core)
     - 49.7% (cells 7,117 um2, taps 52, SRAMs 1,404, core 17,236)
     - at most 54%
   * - SLVT share of the tile, the top, the block
     - 0.5% of 71,539, 19.0% of 38,605, 1.7% of 610,917 cells
     - at most 28% each
   * - channels H0, H1 west, H2, H3
     - 11.880 um
     - 11.880 um planned, at most 12 um
   * - H1 under TOP and under the notch
     - 11.340 um
     - 11.340 um planned
   * - V0 (three stretches), V1 (two)
     - 11.952 um, 11.964 um
     - 11.952 and 11.964 um planned
   * - tap update loop
     - 9 cycles, in all eight tiles
     - at most 10 (9 planned)
   * - clock arrival at the tile's flops, SS and FF (extracted)
     - 254 to 278 ps, 143 to 164 ps
     - none
   * - clock arrival at the top's ``clk`` and ``hclk`` flops, SS
       (placement estimate)
     - 548 to 775 ps, 446 to 491 ps
     - none

The channel table of the floorplan document gives V0 and V1 as 11.952 and
11.964 um since the tiles were moved onto the top's M5 tracks. A channel may
be less than one track pitch (0.048 um) narrower than its planned width.

The first flat trial, without parasitics, gave in ps (the worst hold is on the
sample port registers of the top, before its hold repair)::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   SS          400.2        0.0       -7.9    -2025.0
    func   FF          656.0        0.0      -17.2   -10977.4
    shift  SS          627.6        0.0       -7.9    -2025.0
    shift  FF          767.3        0.0      -17.2   -10976.1

The second, with the routed tile and the unrouted top, gave at SS in func
mode a setup WNS of -96.0 ps on the sample port registers (``u_port_in``) and a
hold WNS of -138.4 ps between the top's port and transport registers. Neither
figure means much yet. The top's nets had no wire, its own tree included, and
the input budgets count from the mean arrival over all registers, which the
tiles' 48,000 flops pull later than the arrival at the top's port registers. Across the tile boundary the worst
setup slack was +180.1 ps out of the tiles and +281.6 ps into them, and the
worst hold slack +20.6 ps out and -26.3 ps in. The clock reached the top's
flops from 198 ps and the tiles' SRAMs up to 532 ps. The trial was stopped
after this session to free the threads for the other checks.

Self-tests
----------

Each check has a target ``check-NAME-selftest`` that runs it on a bad input
and passes only when the check fails for that reason.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``check-scan-shift-selftest``
     - the scan input of the flop in the middle of tile chain 2 tied low
     - the check fails: the trace stops after 755 flops, the simulation sees
       no match on that chain, and 1,510 flops are in no chain
   * - ``check-reset-x-selftest``
     - ``in_valid`` left unknown after reset
     - the check fails: 1,185 samples of an unknown control output
   * - ``check-flat-timing-selftest``
     - the tile's SPEF missing
     - the check fails before any session starts
   * - ``check-metrics-selftest``
     - ``u_tile_y0`` moved 1.08 um west
     - the check fails: V0 is 10.872 um against 11.952 planned, and V1
       13.044 um, over the 12 um limit

Not checked, and weak points
----------------------------

* ``flat-timing``, ``scan-shift`` and ``reset-x`` ran on the routed top of
  ``top-r3`` (section below).
* ``reset-x`` simulates the tiles as RTL beside the top netlist. Icarus had
  not finished elaborating the eight tile netlists after 12 minutes.
* If the bus controls stay unknown through the whole fabric reset,
  ``ahb_hreadyout`` is unknown at the first two ``hclk`` edges after the
  release. The bench keeps them idle for the last two edges of reset, as
  AHB-Lite asks, but the specification's statement that ``ahb_hreadyout`` is
  1 until the third edge does not say so.
* The loop latency is a register count on the shortest path. It does not see
  a control path that would hold the taps back, which the bench's assertion
  does.
* In the flat session the SDC's port budgets count from the mean clock arrival
  over all registers, the tiles' included, so port paths read differently from
  the top's own sign-off.

Flat timing of the top's final views from the global routes
-----------------------------------------------------------

``make check-flat-timing CHECK_TOP_SPEF=build/aeq/6_final_CORNER.spef
CHECK_THREADS=4`` on the routed tile (``tile-r1``, its SPEF under each of the
eight instances) and the top's final database written from the global routes
of ``top-r2``, with the global-route estimate as the top's parasitics. The
session summaries (ps)::

    func  FF setup  -575.8 TNS  -42453.0 hold -196.8 TNS -83911.3 into tiles  -575.8 -196.8 out of tiles -124.3 -103.9
    func  SS setup -1151.0 TNS -192615.9 hold -167.2 TNS -19247.0 into tiles -1151.0 -163.3 out of tiles -533.8   20.8
    shift FF setup   608.5 TNS       0.0 hold -196.8 TNS -61923.0 into tiles  8515.2 -196.8 out of tiles 7665.1 -103.9
    shift SS setup   267.7 TNS       0.0 hold -167.2 TNS -14496.1 into tiles  7940.0 -163.3 out of tiles 7499.2   20.8

The check fails, as it should on a top whose transport registers lie far
from their tiles and whose clock reaches them up to 1000 ps late
(``runs/aeq_top_routed.rst``). The figures are not sign-off timing: the
top's wires are global-route estimates.

The routed top (``top-r3``)
---------------------------

``make own-checks CHECK_THREADS=2`` on the final databases of ``tile-r2`` and
``top-r3`` (``build/aeq_tile/6_final.*``, ``build/aeq/6_final.*`` with their
extracted SPEF files), run on 2026-12-20 right after the final stage of ``top-r3``:

* ``scan-shift``: pass. Tile chains of 1,510 flops; top chains of 13,359,
  13,359, 13,359, 13,360 and 771 flops, now with the tiles first (chain k of
  each tile in the order x0 to x3, y0 to y3) and the top's segment last, each
  pattern out after exactly its length with the polarity of its inversion
  count (13,616 cycles), and the chain map agrees.
* ``reset-x``: pass on the RTL of ``f0016b7`` and on the routed top netlist
  with the tiles as RTL: no control output unknown in 1,200 core and 438
  fabric cycles, ``out_data`` fully known from core cycle 77 on.
* ``metrics``: pass. Tile utilization 49.7%; SLVT 0.5% of the tile (71,539
  cells), 9.3% of the top (41,435), 1.1% of the block (613,747); the 13
  channels at their planned widths; loop 9 cycles in all eight tiles. Clock
  arrival at the flops, extracted (min, mean, max, ps)::

      aeq_tile SS clk     6040    253.7    265.4    278.3
      aeq      SS clk     5119    568.2    659.4    730.3
      aeq      SS hclk     773    421.0    434.5    454.5
      aeq_tile FF clk     6040    142.8    155.6    164.3
      aeq      FF clk     5119    369.6    429.9    499.7
      aeq      FF hclk     773    262.4    273.0    293.3

* ``flat-timing``: fail, on extracted parasitics at both levels (ps)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS   into tiles setup/hold  out of tiles setup/hold
      func   SS         -571.6   -19336.3      -62.0    -2849.7      -528.1      -28.8         9.3      127.3
      func   FF         -303.3    -1538.6      -67.1   -11622.3      -202.2      -67.1       358.0       28.3
      shift  SS          433.0        0.0      -64.8    -2587.4      7546.9      -28.8      9167.7      127.3
      shift  FF          671.6        0.0      -67.1   -10475.5      7727.4      -67.1      9494.5       28.3

  The worst setup path is the top's own (``u_xport_win_y3``, see
  ``runs/aeq_top_r3.rst``); into the tiles the worst is -528.1 ps at SS and
  -67.1 ps of hold at FF, on the window and tap paths that detour round the
  corner of H1 at the notch.


The routed top of ``top-r4``
----------------------------

``make own-checks CHECK_THREADS=3`` on the final databases of ``tile-r3`` and
``top-r4``, run right after the final stage of ``top-r4``. A fifth check,
``clock-groups``, reports insertion and skew per group of clock loads.

* ``scan-shift``: pass. Tile chains of 1,510 flops; top chains of 13,359,
  13,359, 13,359, 13,360 and 771 flops, each pattern out after exactly its
  length.
* ``reset-x``: pass on the RTL and on the routed top netlist.
* ``metrics``: pass. Tile utilization 54.2% (54 +/- 1%); SLVT 0.5% of the
  tile (72,140 cells), 22.8% of the top (41,676), 2.0% of the block
  (618,796); the 13 channels at their planned widths (V0 11.928 um, V1
  12.000 um); loop 9 cycles in all eight tiles. Clock arrival at the flops,
  extracted (flops, min, mean, max, ps)::

      aeq_tile SS clk     6040    255.4    274.4    285.8
      aeq      SS clk     5119    531.8    564.6    606.4
      aeq      SS hclk     773    466.8    476.0    489.6
      aeq_tile FF clk     6040    145.1    160.5    169.0
      aeq      FF clk     5119    334.8    368.3    423.3
      aeq      FF hclk     773    289.5    297.9    307.4

* ``flat-timing``: fail (ps)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS   into tiles setup/hold  out of tiles setup/hold
      func   SS         -624.0   -13659.7      -37.4    -1030.3      -624.0        0.9        68.1      133.5
      func   FF         -174.8     -199.5      -38.8    -2937.4      -174.8      -23.2       415.0       60.2
      shift  SS          595.6        0.0      -40.9    -1153.9      7584.6        0.9      9159.1      133.5
      shift  FF          759.1        0.0      -40.4    -3124.8      7761.2      -23.2      9506.0       60.2

  The worst path into the tiles runs from the Y tap register to a tap flop
  of ``u_tile_y1``. Its net carries 109 fF, and the slew at the tile pin is
  1.64 ns: the tile's timing view reads the path at -68.1 ps, while the
  tile's own input hold buffer, timed flat with that slew, adds 1,236 ps.

* ``clock-groups``: fail. Insertion at SS (min, mean, max, skew, ps)::

      port u_port_in         257    513.8   526.2   535.3   21.5
      port u_port_out_x       80    497.5   525.6   548.3   50.8
      port u_port_out_y       80    538.8   542.3   546.1    7.4
      tiles (pin plus view)    8    513.6 to 560.4
      clock gate subtrees   20 to 347  skew 3.3 to 13.2
      top                   1475    496.1   520.2   547.1   51.1
      transport             2043    501.7   532.2   565.8   64.1

  Five groups spread more than the 45.5 ps that the check takes from the
  port skew limit; sign-off's own clocks check, which measures each port
  register against the mean arrival, passes.

The routed top of ``top-r5``
----------------------------

``make own-checks CHECK_THREADS=3`` on the final databases of ``tile-r3`` and
``top-r5``:

* ``scan-shift``, ``reset-x``: pass, as on ``top-r4``.
* ``metrics``: pass. SLVT 9.9% of the top (41,185 cells), 1.1% of the block
  (618,305); clock arrival at the top's flops 497.3 / 538.8 / 594.3 ps at SS
  (min, mean, max) and 320.5 / 348.9 / 410.9 ps at FF.
* ``flat-timing``: fail (ps)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS   into tiles setup/hold  out of tiles setup/hold
      func   SS         -612.6    -4851.4      -52.7    -1780.6      -612.6       15.0        17.3      144.5
      func   FF         -197.8     -366.3      -47.7    -3030.1      -197.8       -9.8       368.9       57.7
      shift  SS          530.7        0.0      -54.8    -1937.1      7576.6       15.0      9108.3      144.5
      shift  FF          725.7        0.0      -49.4    -3165.9      7748.1       -9.8      9459.9       57.7

* ``clock-groups``: fail. Six group spreads over 45.5 ps: ``u_port_in``
  52.2 ps (SS) and 55.1 ps (FF), TOP 65.5 and 67.7 ps, transport 83.9 and
  79.9 ps. The tiles' arrivals (pin plus view) lie -18.1 to +67.5 ps from
  the mean at SS.

Run top-r6
----------

``make own-checks CHECK_THREADS=2`` on the final databases of ``tile-r3`` and
``top-r6``:

* ``scan-shift``, ``reset-x``: pass. Top chains of 13,359, 13,359, 13,359,
  13,360 and 771 flops.
* ``metrics``: pass. SLVT 12.8% of the top (42,043 cells), 1.3% of the block
  (619,163); the tap update loop is 9 cycles.
* ``flat-timing``: fail (ps)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS   into tiles setup/hold  out of tiles setup/hold
      func   SS         -470.9    -6625.4      -57.6    -2008.2      -470.9       14.6       -13.1      144.4
      func   FF          -72.9      -81.8      -52.1    -3541.6       -72.9      -12.5      343.1       42.1
      shift  SS          533.4        0.0      -59.9    -2234.5      7555.6       14.6     9077.9      144.4
      shift  FF          725.2        0.0      -53.9    -3811.4      7752.8      -12.5     9434.1       42.1

* ``clock-groups``: fail. Seven group spreads over 45.5 ps: ``u_port_in``
  82.5 ps (SS) and 79.3 ps (FF), ``u_port_out_x`` 49.1 ps (SS), TOP 82.3
  and 84.3 ps, transport 100.2 and 94.9 ps. The post-route stage had routed
  the clock nets again; it now keeps their wires.

Runs of 2026-12-23 on ``top-r16``
---------------------------------

``make check-flat-timing CHECKS_BUILD=build/checks_r16 CHECK_THREADS=2`` and
``make check-clock-groups`` with the same folder, on ``tile-r6`` and
``top-r16`` (``build/aeq``, the routes of ``top-r14``), extracted
parasitics at both levels:

* ``flat-timing``: fail (ps)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  into tiles setup/hold  out of tiles setup/hold
      func   SS         -137.7    -6671.6      -40.7    -1646.1        38.3       -5.6      -137.7      147.2
      func   FF          201.6        0.0      -45.1    -3905.3       306.8      -28.9       201.6       58.0
      shift  SS          596.2        0.0      -42.5    -1843.9      7549.4       -5.6      8953.3      147.2
      shift  FF          760.6        0.0      -47.7    -4316.5      7749.6      -28.9      9292.6       58.0

  The worst setup path runs from ``u_tile_y3/tap_data_q[77]`` into the scan
  input of ``u_xport_tap_x/q[28]``; the next are the sample input registers
  ``u_port_in/q[24]`` (-96.3 ps), which sign-off at the top alone meets. The
  worst hold lies at the ``out_data`` ports against the SDC's output delays,
  and -28.9 ps at FF into ``u_tile_y1/win_data_q[33]``. The run reports
  4,393 drivers without parasitics, which the check does not fail on; they
  have not been traced, and the flat figures may read too well or too badly
  where they sit.
* ``clock-groups``: fail. Four group spreads over 45.5 ps: TOP 85.4 ps (SS)
  and 92.6 ps (FF), transport 99.4 and 94.4 ps. The port modules are within
  the limit.

Runs of 2026-12-23 on the ECO levels
------------------------------------

``make own-checks-eco CHECK_THREADS=2`` on ``tile-eco-r6`` and
``top-eco-r14`` (``build/aeq_tile_eco``, ``build/aeq_eco``), the updated
kit's Liberty and the SPEF that the ECO extracted with the raised
capacitance:

* ``scan-shift``: pass. Tile chains of 1,510 flops (four), top chains of
  13,359, 13,359, 13,359, 13,360 and 771 flops, each pattern out after
  exactly its chain length.
* ``reset-x``: pass, on the RTL and on the top netlist.
* ``flat-timing``: fail (ps)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  into tiles setup/hold  out of tiles setup/hold
      func   SS         -388.6   -18223.2      -46.5    -2528.8      -388.6      -10.6         3.2      122.6
      func   FF         -140.0     -140.0      -48.7    -8648.0      -140.0      -37.4       342.8       53.1
      shift  SS          601.9        0.0      -48.1    -2747.8      7504.2      -10.6     9094.2      122.6
      shift  FF          762.2        0.0      -51.5    -9103.1      7739.3      -37.4      9433.8       53.1

  The worst setup path ends at ``u_tile_x0/tap_data_q[100]``, behind the
  detoured X tap net of row ``aeq_eco:slack`` (-131.8 ps at the tile pin in
  sign-off; the flat path adds the tile's own input path); the next are
  ``u_tile_x0/tap_data_q[97]`` (-131.1 ps) and the sample input registers
  (-107.3 ps).
* ``metrics``: fail on the tile utilization alone (65.4% against
  54 +/- 1%, row ``eco_utilization``). SLVT 0.6% of the tile, 21.6% of the
  top's cells, 2.2% of the block (669,279 cells); channels unchanged; the
  tap update loop 9 cycles.
* ``clock-groups``: fail. TOP 94.6 ps (SS) and 102.7 ps (FF), transport
  106.8 and 102.2 ps, against 45.5 ps.

Frozen kit, ``top-r18``
-----------------------

``make own-checks CHECK_THREADS=2`` on ``tile-r7`` and ``top-r18``, the top
of the reset-crossing RTL (``75aa326``):

* ``scan-shift``: pass. Tile chains of 1,510 flops (four), top chains of
  13,359, 13,360, 13,360, 13,360 and 775 flops, each pattern out after
  exactly its chain length.
* ``reset-x``: pass, on the RTL and on the top netlist.
* ``flat-timing``: fail (ps)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  into tiles setup/hold  out of tiles setup/hold
      func   SS         -103.8    -7856.9      -41.3    -2571.6       -27.9       -8.2      -103.8      145.4
      func   FF           90.1        0.0      -50.8    -4627.8       250.7      -27.8       241.8       43.1
      shift  SS            5.8        0.0      -41.3    -2571.6      6779.7       -8.2      8987.2      145.4
      shift  FF          477.0        0.0      -50.8    -4627.8      7162.0      -27.8      9332.8       43.1

  The worst setup path runs from ``u_tile_y3/tap_data_q[77]`` into
  ``u_port_in/q[143]``, the one into the tiles from ``u_xport_tap_x/q[15]``
  into ``u_tile_x3/tap_data_q[14]``; the worst hold into a tile ends at
  ``u_tile_y1``'s window registers.
* ``metrics``: pass. Tile 54.2%, SLVT 0.5% of the tile, 19.2% of the top's
  cells, 1.8% of the block (621,138 cells); channels unchanged; the tap
  update loop 9 cycles.
* ``clock-groups``: fail. TOP 97.3 ps (SS) and 102.8 ps (FF), transport
  79.3 and 93.6 ps, and the sample input registers ``u_port_in`` 57.9 ps at
  FF, against 45.5 ps.
