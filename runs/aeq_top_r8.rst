aeq: repeaters on detoured routes, before the whole route
=========================================================

Run ``top-r8``: ``top-r6``'s first routes (``top-r5``'s, carried to the
new grid), with repeaters on their detoured nets and repair on their
extracted parasitics (``post_repair.tcl`` with ``detour_buffers.tcl``,
commit ``2ff7cea``), then the whole die routed again with the clock nets
kept (``post_route.tcl``), then sizing and hold repair (``post_eco.tcl``).
Eight threads. The run was stopped before the route among kept wires,
because the repair left setup 77.5 ps short.

The idea: in ``top-r7`` the repeaters' nets, routed among kept wires, took
whatever tracks were left. Put in before the whole route, the repeaters
hold the nets that had to detour to their detour, the router negotiates
all nets together, and the crossing between H0 and H1 under TOP is left to
the others.

.. list-table::
   :header-rows: 1

   * - step
     - SS setup
     - FF hold
     - notes
   * - first routes with 147 repeaters on 136 nets
     - -28.4 ps
     - -26.7 ps
     - ``top-r5``'s routes: -89.6 ps without repeaters
   * - repair's estimate
     - +3.5 ps
     - +10.0 ps
     - 2,018 nets changed their pins
   * - routed again, clock nets kept, extracted
     - -204.9 ps (TNS -0.51 ns)
     - -4.7 ps
     - CUGR 6,358 overflows (4,430 in ``top-r6``), 5 markers, 78 min, 31 GB
   * - sizing and hold repair's estimate
     - -77.5 ps (TNS -0.14 ns)
     - +5.3 ps
     - 38 cells changed

After the whole route, 93 pins stood over sign-off's slew limit of 320 ps
at SS (``top-r7`` at the same point: 214), the worst 2.15 ns at
``u_tile_y1/tap_data[58]``, and setup at FF failed by 30.1 ps on the same
kind of net. The global router saw more overflow than before, because 51
of the repeaters stand in one 20 x 10 um patch of V1, and other nets now
detoured instead of those that got repeaters.

What this run shows
-------------------

* Repeaters lower the slew of the nets that get them, but the number of
  nets that the crossing between H0 and H1 under TOP cannot take stays
  about the same (136 before, about 140 after each whole route), and the
  router detours whichever nets it chooses.
* No post-route pass removes the cause: H0 and H1 between the Y columns
  are full on M4 and M6, and the crossing under TOP overflows. Post-route
  work on this placement (runs ``top-r6``, ``top-r7`` and ``top-r8``) has
  not closed it, so the congestion stays an open item with its cause,
  and the next attempt is a placement that moves traffic off that crossing.
