aeq: denser supply mesh and post-route repair by routing again
================================================================

Run ``top-r6``: the routed top of ``top-r5`` carried to the new power grid
of ``ea6c3f6`` (``make top-regrid TOP_REGRID_REROUTE=1``), then repaired on
its extracted parasitics and routed again (``post_repair.tcl``,
``post_route.tcl``, eight threads), then repaired once more on the new
routes and routed among the kept wires (``post_eco.tcl``,
``route_fix.tcl``), trimmed by Vt swaps, and finished (``make top-final``).

Supply grid
-----------

``top-r5`` dropped 4.21% on VDD (2.25% allowed). The largest currents ran
in M9 next to the bump feed points (9 mA in a 1.6 um strap), up to 10.8 um
from the next M8 strap of their net::

    M9,267.1400,176.8000,M9,267.1400,177.7310,9.016e-03

An M8 and M9 pair every 5.4 um instead of 21.6 um, and feed points on
every strap of the bump's net under the 16 um pad, moved the worst drop to
the register clusters at the inner corner (3.0%). There the current of the
rails reaches M5 through single-cut V2 to V4 stacks; one stack carried
0.17 mA, about 8 mV. With the M5 pitch halved as well, a trial on
``top-r5``'s placement passed the drop check::

    signoff run build/exp/aeq_ir.toml --only ir   (the top's configuration, odb of the regridded top-r5)
    PASS  ir           2 of 2 items passed, 498 s
    VDD  Worstcase IR drop: 1.37e-02 V  Percentage drop: 1.95 %
    VSS  Worstcase IR drop: 1.51e-02 V  Percentage drop: 2.16 %

The worst places are now the tiles (``u_tile_x3`` on VDD, ``u_tile_y1`` on
VSS); the median cell drops 1.8 mV. The trial used ``top-r5``'s cells,
without the repair cells of this run.

pdngen ends the M7 straps of the channels at the nearest M8 strap, so the
regrid changed 208 M7 shapes of VDD and 256 of VSS, and the routed wires no
longer fit them. ``regrid.tcl`` reports that and the post-route stage routes
every net again. Its first regrid also kept the old M9 supply pins, and
pdngen then left out every other M9 strap; the stage now removes them first.

Post-route repair and routing again
-----------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - SS setup
     - FF hold
     - notes
   * - ``top-r5`` routes, extracted
     - -89.6 ps (TNS -0.71 ns)
     - -26.7 ps
     -
   * - repair's estimate
     - +3.5 ps
     - +10.0 ps
     - 1,772 nets changed
   * - routed again, extracted
     - -269.7 ps (TNS -0.73 ns, 19 endpoints)
     - -15.9 ps (TNS -0.17 ns)
     - 7 markers after 30 iterations, 76 min
   * - sizing and hold repair's estimate
     - +0.9 ps
     - -4.0 ps
     - 23 drivers sized up, 45 Vt swaps, 4 hold buffers

The route again began from CUGR guides with 4,430 overflows (3,539 in
``top-r5``, before the extra M5 straps). Three nets into the Y tap and the
lower Y window registers detoured, one of them with 108 fF on a ``BUFx3``::

    1  108.1  347.8   69.3  895.3 ^ wire1105/Y (BUFx3_ASAP7_75t_L)
             1807.3  604.2 1499.5 ^ u_xport_tap_y/q[88]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -269.7   slack (VIOLATED)

The buffer ``wire1105`` stands at (230.2, 209.0) um in H1 and the register
``u_xport_tap_y/q[88]`` at (229.7, 103.4) um in H0, so the net crosses
``u_tile_y0``, over which only M7 is free. It carries 108 fF, far more than
a straight run of 105 um. The Y tap registers are split by bit between H1
and H0, and the bits for H0 all cross the same tile near the same x.

The seven markers are shorts and spacing faults between M7 signal wires and
the ends of channel M7 straps at y = 206.94 um, where the new stubs meet
an M8 strap.

The stage needed more memory than planned. With the repair in the same
session, its detailed route reached 34 GB at the fourth iteration, and alone
32 GB; the router itself counted 24 GB at its peak. The first two attempts
were stopped by the stage's own bound (28 and 30 GB), each in its last
minutes; the bound is now 40 GB, and repair and route run in separate
sessions.

The last repair (``post_eco.tcl``) changed 105 cells (23 drivers sized up,
45 Vt swaps, 4 hold buffers; among them ``wire1105`` to ``BUFx16f``), and
228 nets were routed again among the kept wires with the seven markers'
nets (``route_fix.tcl``, 75 min, 32 GB). Its first pass over the die left
1,651 markers, the first marker pass 2, and five more passes left one
spacing fault between ``net1833`` and the end of a VDD strap, 0.2 um from
the obstruction that the stage put there::

    violation type: Metal Spacing
        srcs: net:VDD net:net1833
        bbox = (218.9120, 206.9400) - (218.9720, 206.9550) on Layer M7

The trim stage then swapped the drivers of 186 pins over 300 ps of slew to a
faster Vt. The final database (``final_report_func.txt``)::

    func   SS  setup WNS      7.3 ps  TNS        0.0 ps  hold WNS     22.5 ps  TNS        0.0 ps
    func   FF  setup WNS    209.0 ps  TNS        0.0 ps  hold WNS    -15.1 ps  TNS      -15.1 ps
    shift  FF  setup WNS    725.2 ps  TNS        0.0 ps  hold WNS      4.2 ps  TNS        0.0 ps
    cells 42043 (5431.9 um2), SLVT 12.8%, physical cells 1206074

The one hold miss is the tap net itself: setup repair made every cell from
``u_tap_update_y.tap_data[87]`` to ``u_xport_tap_y/q[88]`` SLVT and the last
driver a ``BUFx16f``, and hold repair (4 buffers, stopped by RSZ-0064) did
not reach it.

Sign-off
--------

``signoff run signoff/aeq.toml --record`` on the final database (the top's
row of ``runs/signoff.csv``)::

    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.015068 ns (at least 0), u_tap_update_y.tap_data[87]$_SDFF_PP0_/QN to u_xport_tap_y/q[88]$_DFF_P_/D; 1 of 13429 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 96 pins over; worst wire2991/A 1.202 ns (at most 0.32)
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.056701 ns (at most 0.04545), u_port_in/q[44]$_DFF_P_/CLK at 0.5624, mean 0.5057; 100 of 421 port registers over
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row aeq:ir: remove the row
    OPEN  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M7: 1 ... VDD and net1833 at 218.942 206.947 um
    PASS  drc          3 of 3 items passed, 4732 s
    figures: ... cell_area_um2=5431.9 wire_length_um=6.6982e+05 power_mw=304.27 ... setup_slack_ns=0.007252 hold_slack_ns=-0.015068
    SIGNOFF FAIL aeq (not signed off): 24 passed; failed: ir, clocks; open: routing, slack, electrical

The drop items pass (1.95% on VDD, 2.16% on VSS, at the tiles), and the
``aeq:ir`` row is removed. Setup is met at every corner. Port skew passed in
``top-r5`` (38.5 ps): here the clock nets were routed again with the rest
and the trim made the root buffer SLVT, so both stages now leave the clock
nets as built. DRC, LVS, placement, grid, macros, power (304.3 mW), bench,
equivalence, RTL match, crossings, coverage and mutants pass, 24 checks in
all. The sign-off took 80 minutes, most of it in DRC.

What this run shows
-------------------

* The denser mesh meets the drop limit on the routed top.
* Routing the whole top again after repair moves the detours instead of
  removing them: the worst path went from -89.6 to -269.7 ps. The corner
  of TOP and the notch has no spare tracks (4,430 overflows), so the
  global router's guides decide where the tap and window nets detour.
* A second repair on those routes, routed among the kept wires, closed
  setup (+7.3 ps at SS) but left one hold miss and one spacing fault, and
  each such route pass costs over an hour and 32 GB on this die.

The congestion at the corner is the cause that remains, and it needs a new
placement run rather than more post-route passes.
