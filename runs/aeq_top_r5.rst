aeq: the whole supply grid and the Y outputs away from the inner corner
=======================================================================

Run ``top-r5``: the top with the flow of ``bc30eca`` on the views of the
routed tile of run ``tile-r3``, built in a folder of its own while ``top-r4``
was signed off (``make build/aeq_r5/6_final.gds
build/aeq_r5/final_report_func.txt build/aeq_r5/final_report_shift.txt
TOP_BUILD=build/aeq_r5 TOP_THREADS=8``), then moved to ``build/aeq`` for
sign-off. Synthesis is that of ``top-r4``: its sources did not change.

What changed from ``top-r4``
----------------------------

* The supply grid is the same in every channel. ``top-r4`` kept one M5
  strap pair in about 40 um of each bus passage, and sign-off's drop check
  read 14.1% at clock buffers 30 um from a strap.
* The Y outputs of lanes 0 and 1 (and ``out_valid``) stand 36 to 45 um east
  of the inner corner instead of at it, where the buses from TOP turn into H1
  and where the worst path of ``top-r4`` detoured.
* An input without a load at placement (the fabric chain's scan input) gets
  no port buffer, since the chain stitching buffers it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-r4``
     - ``top-r5``
   * - placement, second repair (SS setup)
     - +6.8 ps
     - +5.1 ps
   * - clock tree stage after repair (SS setup; hold SS, FF)
     - -49.9 ps; +22.4, +9.3 ps
     - -35.7 ps; -12.8, -20.9 ps
   * - global route: overflow; SS setup; hold FF
     - 2,994; -265.7 ps; -6.4 ps
     - 3,539; -99.7 ps; -24.6 ps
   * - detailed route: iterations, markers, time, memory
     - 12, 0, 42 min, 22 GB
     - 15, 0, 51 min, 21 GB
   * - extracted: SS setup WNS, TNS
     - -234.7 ps, -10.9 ns
     - -89.6 ps, -0.71 ns
   * - extracted: FF hold WNS, TNS
     - -12.1 ps, -0.32 ns
     - -26.7 ps, -1.64 ns
   * - cells, area, SLVT
     - 41,676, 5,392 um2, 22.8%
     - 41,185, 5,327 um2, 9.9%

The whole grid costs M4 tracks where its M5 straps cross the channels, and
global routing left more overflow (3,539), but the worst detour of
``top-r4`` is gone: SS setup improves from -234.7 to -89.6 ps and its total
from -10.9 to -0.71 ns. Every cut of the track budget stayed within 85%
(the line at the notch's west edge at 60% of its tracks).

The clock tree stage's hold repair ended short (-12.8 ps at SS, -20.9 ps at
FF), and routing took hold at FF to -26.7 ps.

Timing
------

From ``build/aeq/final_report_func.txt`` and ``final_report_shift.txt``::

    func   SS  setup WNS    -89.6 ps  TNS     -710.6 ps  hold WNS    -21.6 ps  TNS      -21.6 ps
    func   FF  setup WNS    123.2 ps  TNS        0.0 ps  hold WNS    -26.7 ps  TNS    -1637.6 ps
    shift  SS  setup WNS    530.7 ps  TNS        0.0 ps  hold WNS     13.7 ps  TNS        0.0 ps
    shift  FF  setup WNS    725.7 ps  TNS        0.0 ps  hold WNS    -17.6 ps  TNS    -1135.0 ps

The worst setup path ends at a tap pin of ``u_tile_y1``: the Y tap net
arrives with 1.84 ns of slew, where repair after routing would rebuffer it::

                 20.34    0.63  546.21 ^ u_xport_tap_y/q[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
               1843.27  615.54 1329.80 v u_tile_y1/tap_data[44] (aeq_tile)
                                -89.58   slack (VIOLATED)

The next are the window control of ``u_tile_x0`` (-35.4 ps), another Y tap
path (-32.7 ps) and the Y tap update's sum (-26.7 ps).

Sign-off and own checks
-----------------------

``signoff run signoff/aeq.toml -j 10 --record`` (both modes) on the final
database: SIGNOFF FAIL, 24 passed, among them DRC, LVS, clocks, grid, power
(304.04 mW for the block), goals and the bench, equivalence and RTL checks.

* slack (open): setup -89.6 ps at SS, 64 endpoints; hold -26.7 ps at FF,
  137 endpoints.
* electrical (open): 91 pins over the slew limit at SS, worst 1.243 ns; no
  capacitance violation.
* ir (open): 4.21% on VDD at ``u_tile_x3`` (83.7, 374.8 um) and 4.00% on VSS
  at ``u_tile_y1`` (262.0, 47.2 um), against 14.1% in ``top-r4``.
* routing (fail): one M4 corner spacing violation between ``net843`` and a
  cell of ``u_xport_win_y2`` at (398.205, 207.924 um), which the detailed
  router did not report.
* structure (fail): only the pending row of ``top-r4``'s dangling buffer,
  which this run no longer has; the row is removed.

``make own-checks CHECK_THREADS=3``: scan shift, four-state reset and the
metrics pass (SLVT 9.9% of the top, 1.1% of the block); flat timing fails
(func SS setup -612.6 ps into the tiles, hold -52.7 ps at SS, -54.8 ps in
shift) and so does the clock group report (TOP registers 65.5 ps, transport
registers 83.9 ps, sample input registers 52.2 ps at SS). Clock arrival at
the top's flops is 497.3 to 594.3 ps at SS (mean 538.8 ps).

Post-route stage on a copy
--------------------------

After sign-off, the post-route stage ran on a copy of this run's routed
database with 8 threads and its new bound (60 minutes, 28 GB). Its repair on
the extracted parasitics reached, by its own estimate (new nets without
wires), +0.1 ps of setup at SS and +6.0 ps of hold at FF, in 93 s. Its
access points and CUGR guides were done at 276 s. The detailed route then
stopped on a pin without access point (DRT-1231) of ``scan_en_group_net_22``,
which the stage cleared and routed again, and its whole-die pass ended with
15,989 markers. The first pass at markers was down to 9,305 at 60% of the
die when the stage stopped itself at its time bound (3,619 s, 25.4 GB at
its peak). The repair's estimate shows what repair after
routing would gain; a detailed route that keeps the unchanged wires and
routes only the changed nets is still missing.
