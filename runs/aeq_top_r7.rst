aeq: repeaters on detoured routes, after the second route
=========================================================

Run ``top-r7``: ``top-r6``'s first routes (``top-r5``'s, carried to the
new grid) repaired again (``post_repair.tcl``), routed again with every
net but the clock nets (``post_route.tcl``, which now keeps the clock
trees' wires), then repeaters on the detoured routes and sizing and hold
repair (``post_eco.tcl`` with ``detour_buffers.tcl``, commit ``dc47a3c``),
a route of the changed nets among the kept wires (``route_fix.tcl``), the
Vt trim and the final stage. Eight threads throughout.

Why repeaters
-------------

Sign-off of ``top-r6`` found 96 pins over the slew limit (up to 1.20 ns).
All were on two-pin nets between H0 and H1 under TOP, whose pins stand
about 100 um apart across ``u_tile_y0``, and whose wires ran 360 to 690 um
(``scripts/analysis/channel_use.py build/aeq_r6/6_final.def --detours``).
One of them, ``net8974`` from ``wire8974`` at (230.0, 109.1) um to
``wire2991`` at (227.4, 207.4) um, runs east along H0 on M6 to x = 349 um,
up V1 on M3 for 108 um, west along H1 on M4, into TOP and down again.
Over ``u_tile_y0`` at x = 225 to 240 um the router used 36 to 39 M7 wires
in every 5 um (about 55% of the tracks there); H0 and H1 between the two
Y columns were full on M4 and M6 (``doc/floorplan.rst``, channel use).
Repair cannot mend such nets: it buffers along the Steiner tree of the
pins, which crosses the tile.

``flow/aeq/detour_buffers.tcl`` follows each detoured net's routed path
from its driver (odb's wire path iterator, then the shortest path to the
farthest load) and puts a ``BUFx6f`` every 200 um of route (at most three)
at the nearest point of the path outside the tiles and the notch. On
``top-r6``'s second routes it found 140 nets and put 156 repeaters, most of
them in V1 at y = 140 to 180 um; the split nets' old RC is left out of the
SPEF (``flow/common/spef_drop_nets.py``, which fails when a named net is
missing from the SPEF, as a test with a wrong name showed).

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - SS setup
     - FF hold
     - notes
   * - routed again, clock nets kept, extracted
     - -270.1 ps (TNS -0.71 ns)
     - -19.9 ps
     - 7 markers after 30 iterations, 82 min
   * - repeaters, before repair
     - -6.4 ps
     - -26.5 ps
     - 155 repeaters on 140 nets
   * - sizing and hold repair's estimate
     - +7.0 ps
     - +5.6 ps
     - 4 Vt swaps, 3 hold buffers; 392 nets to route
   * - routed among kept wires, extracted
     - -1,911.1 ps (TNS -12.1 ns, 21 endpoints)
     - +1.9 ps
     - 5 markers, 77 min, 35 GB
   * - final (after the Vt trim)
     - -1,851.3 ps (TNS -10.7 ns)
     - +1.9 ps
     - ``final_report_func.txt``

The route among the kept wires began with 14,808 markers after its first
pass (1,651 in ``top-r6``) and ended with 5. The new nets found the
channels full: the halves of the split nets ran up to 1,004 um for pins
173 um apart, and the worst path carried 142 fF and 1.27 ns of wire delay
into one repeater::

    142.2   52.0   49.0  885.5 v wire8732/Y (BUFx5_ASAP7_75t_L)
          3816.3 1272.9 2158.4 v detour_repeater_104/A (BUFx6f_ASAP7_75t_L)
     98.5  149.3  435.7 2594.1 v detour_repeater_104/Y (BUFx6f_ASAP7_75t_L)
          1819.8  602.6 3196.7 v u_xport_win_y3/q[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        -1911.1   slack (VIOLATED)

The markers are a short between an M6 wire of ``net8913`` and
``u_tile_y0``'s obstruction at (240.44, 206.27) um, and M7 spacing of
``net8910`` to the end of a VDD strap at (273.52, 206.94) um. A second run
of the repeater search on the result found 43 detoured nets, 27 of them
repeater nets. The run was not signed off.

What this run shows
-------------------

* The route of the whole die negotiates for every net; a route among kept
  wires gives new nets what is left. With the channels full, repeaters
  added after the last whole route make their nets longer, not shorter.
* Repeaters belong before the whole route, where the router can place
  their nets with the rest (run ``top-r8``).
* A second run of the search on its own output stopped on a name clash
  (``dbInst_create`` returned NULL); repeater names now continue after
  those of an earlier round.
