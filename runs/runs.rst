Runs
====

One row for each run that decided something. Timing is at SS with 5%
derates and 27 ps of setup uncertainty, with ideal clocks before the clock
tree and propagated clocks after it; hold is the worst of SS and FF. Routed
runs are timed on parasitics extracted from the routed wires. Area is
standard-cell area without the SRAMs or tiles.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - ``tile-s1``
     - ``7cbb6ff``
     - ``aeq_tile``
     - synthesis at TAPS 3, 4 and 5
     -
     -
     -
     -
     -
     - 45,575 / 51,133 / 57,398
     - 4,864 / 5,480 / 6,153
     - ``aeq_tile_first_synthesis.rst``
   * - ``tile-p1``
     - ``957e267``
     - ``aeq_tile``
     - placement
     - -75.3
     - -16.1
     - -6.0
     - not run
     - not run
     - 55,828
     - 6,059
     - ``aeq_tile_first_placement.rst``
   * - ``tile-p2``
     - ``6e99bc6``
     - ``aeq_tile``
     - placement
     - +16.6
     - 0
     - -5.8
     - not run
     - not run
     - 68,903
     - 6,776
     - ``aeq_tile_pipelined_placement.rst``
   * - ``top-p1``
     - ``469eaa8``
     - ``aeq``
     - placement
     - -264.6
     - -612.1
     - -9.9
     - not run
     - not run
     - 32,364
     - 4,547
     - ``aeq_top_placement.rst``
   * - ``top-p2``
     - ``eaa01b3``
     - ``aeq``
     - placement and second repair
     - +0.4
     - 0
     - -9.9
     - not run
     - not run
     - 35,714
     - 4,620
     - ``aeq_top_placement.rst``
   * - ``tile-r1``
     - ``fbc347e``
     - ``aeq_tile``
     - routed, GDS, sign-off
     - +10.8
     - 0
     - +5.9
     - 0
     - 0
     - 71,539
     - 7,117
     - ``aeq_tile_routed.rst``
   * - ``top-r2``
     - ``d8d5887``
     - ``aeq``
     - global route; final views from it (``e5d8880``)
     - -408.3
     - -69.5
     - -191.6
     - 257,926
     - not run
     - 38,605
     - 5,059
     - ``aeq_top_routed.rst``
   * - ``tile-r2``
     - ``f0016b7``
     - ``aeq_tile``
     - rebuilt from the sources; routed, GDS, sign-off
     - +10.8
     - 0
     - +5.9
     - 0
     - 0
     - 71,539
     - 7,117
     - ``aeq_top_r3.rst``
   * - ``top-r3``
     - ``b7fc8bb``
     - ``aeq``
     - detail-routed (16 markers), GDS, sign-off (``8ba3fc7``)
     - -571.6
     - -18.9
     - -53.1
     - 14,571
     - 16
     - 41,435
     - 5,349
     - ``aeq_top_r3.rst``
   * - ``tile-r3``
     - ``b0ee23a``
     - ``aeq_tile``
     - outline for 54%; routed, GDS, sign-off
     - +5.0
     - 0
     - +11.8
     - 0
     - 0
     - 72,140
     - 7,174
     - ``aeq_tile_r3.rst``
   * - ``tile-r4``
     - ``c220f42``
     - ``aeq_tile``
     - ``tile-r3`` rebuilt from an empty build folder: routed, GDS, sign-off (SIGNOFF PASS, same figures)
     - +5.0
     - 0
     - +11.8
     - 0
     - 0
     - 72,140
     - 7,174
     - ``aeq_tile_r4.rst``
   * - ``tile-r5``
     - ``02a2766``
     - ``aeq_tile``
     - ``tile-r4`` rebuilt on a replaced machine from an empty build folder: routed, GDS, sign-off (SIGNOFF PASS, same figures)
     - +5.0
     - 0
     - +11.8
     - 0
     - 0
     - 72,140
     - 7,174
     - ``aeq_tile_r5.rst``
   * - ``tile-eco-r5``
     - ``02a2766``
     - ``aeq_tile``
     - kit-update ECO of ``tile-r5`` on 4 threads: routed, trimmed, GDS, sign-off (SIGNOFF PASS, the figures of ``tile-eco-r3``)
     - +6.9
     - 0
     - +10.9
     - 0
     - 0
     - 77,461
     - 8,955
     - ``aeq_tile_r5.rst``
   * - ``top-r4``
     - ``97d16eb``
     - ``aeq``
     - floorplan from the data flow; detail-routed (0 markers), GDS, sign-off
     - -234.7
     - -10.9
     - -12.1
     - 2,994
     - 0
     - 41,676
     - 5,392
     - ``aeq_top_r4.rst``
   * - ``top-r5``
     - ``bc30eca``
     - ``aeq``
     - whole grid, Y outputs off the corner; detail-routed (0 markers), GDS, sign-off
     - -89.6
     - -0.71
     - -26.7
     - 3,539
     - 0
     - 41,185
     - 5,327
     - ``aeq_top_r5.rst``
   * - ``tile-eco-r3``
     - ``d106623``
     - ``aeq_tile``
     - kit-update ECO of ``tile-r3``: routed, trimmed, GDS, sign-off (SIGNOFF PASS)
     - +6.9
     - 0
     - +10.9
     - 0
     - 0
     - 77,461
     - 8,955
     - ``aeq_tile_eco_r3.rst``
   * - ``tile-eco-r4``
     - ``a780b64``
     - ``aeq_tile``
     - kit-update ECO of ``tile-r4``: routed, trimmed, GDS, sign-off (SIGNOFF PASS, the figures of ``tile-eco-r3``)
     - +6.9
     - 0
     - +10.9
     - 0
     - 0
     - 77,461
     - 8,955
     - ``aeq_tile_eco_r4.rst``
   * - ``top-r6``
     - ``29ee03f``
     - ``aeq``
     - ``top-r5`` on the denser grid, repaired and routed again (-269.7 ps, 7 markers), repaired and routed among kept wires (1 marker), trimmed, GDS, sign-off
     - +7.3
     - 0
     - -15.1
     - 4,430
     - 1
     - 42,043
     - 5,432
     - ``aeq_top_r6.rst``
   * - ``top-r7``
     - ``dc47a3c``
     - ``aeq``
     - ``top-r6``'s repaired routes routed again with the clock nets kept (-270.1 ps, 7 markers), repeaters on 140 detoured nets, routed among kept wires (5 markers): the repeaters' nets detoured further
     - -1851.3
     - -10.69
     - +1.9
     - 4,430
     - 5
     - 42,176
     - 5,451
     - ``aeq_top_r7.rst``
   * - ``top-r8``
     - ``2ff7cea``
     - ``aeq``
     - ``top-r6``'s first routes with repeaters on 136 detoured nets and repair, routed again with the clock nets kept (-204.9 ps, 5 markers, 93 pins over 320 ps slew), sizing and hold repair (-77.5 ps by its estimate); stopped before the last route
     - -204.9
     - -0.51
     - -4.7
     - 6,358
     - 5
     -
     -
     - ``aeq_top_r8.rst``
   * - ``top-r9``
     - ``a780b64``
     - ``aeq``
     - four placements to global route on ``tile-r4``'s views; the spread Y tap register (2,547 overflows, -367.0 ps) detail-routed (7 markers, -389.5 ps extracted), repaired, routed again (3 markers, -64.6 ps), trimmed (route among kept wires stopped) and signed off: not signed off, 5 open clock nets; seven relay trials to global route (508 to 1,008 overflows)
     - -62.3
     - -1.40
     - -16.6
     - 2,547
     - 3
     - 42,659
     - 5,500
     - ``aeq_top_r9.rst``
   * - ``top-r10``
     - ``37dd2f6``
     - ``aeq``
     - Y tap relays and critical nets (defaults now) on ``tile-r5``'s views: global route repeats trial ``relay5`` (681 overflows); its detailed route was lost with that machine, unfinished
     - -117.6
     - -24.92
     - -21.4
     - 681
     -
     -
     -
     - ``aeq_top_r10.rst``
   * - ``tile-r6``
     - ``24aba70``
     - ``aeq_tile``
     - rebuilt again on a replaced machine (75 minutes to GDS): the figures of ``tile-r3``; no sign-off run
     - +5.0
     - 0
     - +11.8
     - 0
     - 0
     - 72,140
     - 7,174
     - ``aeq_top_r11.rst``
   * - ``top-r11``
     - ``24aba70``
     - ``aeq``
     - ``top-r10`` rebuilt on ``tile-r6``'s views; first detailed route (14 threads, 7 M7 markers), trim and final from it (``TOP_TRIM_INPUT=route``), sign-off without DRC ended
     - -163.7
     - -0.20
     - -28.5
     - 681
     - 7
     - 41,932
     - 5,430
     - ``aeq_top_r11.rst``
   * - ``tile-eco-r6``
     - ``e0740ad``
     - ``aeq_tile``
     - the kit-update ECO on ``tile-r6``, to GDS and views; equals ``tile-eco-r3``
     - +6.9
     - 0
     - +11.0
     -
     - 0
     -
     -
     - ``aeq_top_r12.rst``
   * - ``top-r12``
     - ``e0740ad`` / ``a78ae6a``
     - ``aeq``
     - repair on ``top-r11``'s first route, second route of the whole die (7 M7 markers), trim and final from it
     - -90.0
     - -0.27
     - -6.9
     - 1,097
     - 7
     - 42,736
     - 5,520
     - ``aeq_top_r12.rst``
   * - ``top-r13``
     - ``41f1275``
     - ``aeq``
     - ``top-r12``'s repair, second route with the strap-end obstructions before pin access and the critical-net option (0 markers), trim and final
     - -279.6
     - -0.42
     - -7.3
     - 1,231
     - 0
     - 42,736
     - 5,520
     - ``aeq_top_r12.rst``
   * - ``top-r14``
     - ``b1ba461``
     - ``aeq``
     - ``top-r11``'s first route; port register delay chains set on its parasitics, repair, second route keeping the straight relay wires (3 markers, 1 after ``route_fix.tcl``), trim with hold swaps, final
     - -38.2
     - -0.13
     - +0.4
     - 1,354
     - 1
     - 42,712
     - 5,518
     - ``aeq_top_r14.rst``
   * - ``top-r16``
     - ``d2e0f56``
     - ``aeq``
     - ``top-r14``'s routes, trim again with useful skew by Vt swaps on the delay chains, final
     - -22.4
     - -0.07
     - +0.8
     - 1,354
     - 1
     - 42,712
     - 5,518
     - ``aeq_top_r14.rst``
   * - ``top-r17``
     - ``dae48be``
     - ``aeq``
     - closure ECO on ``top-r16``: 183 repeaters on 106 detoured nets, ``clk_root`` split, 311 resized, 22 hold buffers; route among kept wires stopped at 8,495 markers
     - (+1.7 estimate)
     -
     - (+4.0 estimate)
     -
     - 8,495
     -
     -
     - ``aeq_top_r17.rst``
   * - ``tile-r7``
     - ``75aa326``
     - ``aeq_tile``
     - rebuilt on a replaced machine (45 minutes to GDS, 8 threads): the figures of ``tile-r3`` and ``tile-r6``
     - +5.0
     - 0
     - +11.8
     - 0
     - 0
     - 72,140
     - 7,174
     - ``aeq_top_r18.rst``
   * - ``tile-eco-r7``
     - ``75aa326``
     - ``aeq_tile``
     - the kit-update ECO on ``tile-r7`` (4 threads), to GDS and views; equals ``tile-eco-r6``
     - +6.9
     - 0
     - +10.9
     -
     - 0
     - 77,461
     - 8,955
     - ``aeq_top_r18.rst``
   * - ``top-r18``
     - ``75aa326``
     - ``aeq``
     - the reset-crossing RTL from the sources on ``tile-r7``'s views: first route (10 threads, 18 M7 markers), repair, second route (12 threads, 0 markers), trim, final
     - -39.5
     - -0.52
     - -8.6
     - 1,076
     - 0
     - 44,018
     - 5,601
     - ``aeq_top_r18.rst``
   * - ``top-eco-r18``
     - ``4944553``
     - ``aeq``
     - kit-update ECO of ``top-r18``: swap (322 hold buffers, 928 packed at the west-edge inputs); first route stopped in its 17th iteration at 114 to 121 markers, nearly all in that spot
     - (-0.9 estimate)
     -
     - (-22.1 estimate)
     -
     - (121)
     -
     -
     - ``aeq_top_eco_r18.rst``
   * - ``top-r19``
     - ``f058798`` / ``e331da8``
     - ``aeq``
     - the request-arm RTL from the sources on ``tile-r7``: first route (17 markers), repair with the scan inputs' extra hold repair, second route (0 markers), trim with the SLVT cap, final
     - -50.5
     - -4.20
     - +3.2
     - 1,122
     - 0
     - 42,711
     - 5,533
     - ``aeq_top_r19.rst``
   * - ``top-eco-r19``
     - ``e331da8``
     - ``aeq``
     - kit-update ECO of ``top-r19``, repair cells padded by two sites a side (642 hold buffers in the west-edge window, 57.4 of 96 um2): both routes 0 markers, trim, final; sign-off FAIL (constrained: no pending row for the ``scan_en`` shift crossings), open ir, slack, electrical, goals; replaced by ``top-eco-r19s``
     - -23.1
     - -0.02
     - +3.2
     -
     - 0
     - 49,061
     - 6,461
     - ``aeq_top_r19.rst``
   * - ``top-r19s``
     - ``c27f6df``
     - ``aeq``
     - ``top-r19``'s trimmed database through the skew stage (75 Vt swaps: 42 on delay chain stages, 33 for hold) and the final stage
     - -34.8
     - -2.66
     - +3.2
     - 1,122
     - 0
     - 42,711
     - 5,533
     - ``aeq_top_r19.rst``
   * - ``top-eco-r19s``
     - ``c27f6df``
     - ``aeq``
     - kit-update ECO of ``top-r19s``: swap (hold repair stopped at -25.0 ps at FF), first route (0 markers, after a first try killed for want of memory), repair, second route (0 markers), trim, skew stage; the X tap net into ``u_tile_x0/tap_data[19]`` routed round a tile; not signed off, not used
     - -273.2
     - -0.43
     - +4.5
     -
     - 0
     -
     -
     - ``aeq_top_r19.rst``
   * - ``top-eco-r19b``
     - ``c27f6df``
     - ``aeq``
     - ``top-eco-r19``'s trimmed database through the ECO's skew stage (42 Vt swaps) and the final stage; the ECO top
     - -7.8
     - -0.02
     - +2.1
     -
     - 0
     - 49,061
     - 6,461
     - ``aeq_top_r19.rst``
   * - ``top-r20``
     - ``2eee70f``
     - ``aeq``
     - ``top-r19``'s trimmed database through the closure ECO as sizing alone (983 resized, 4 hold buffers; 2,210 nets routed among the kept wires, 0 markers), the Vt trim, the skew stage with its setup swaps, final
     - -5.0
     - -0.02
     - +3.1
     -
     - 0
     - 42,715
     - 5,545
     - ``aeq_top_r20.rst``
   * - ``top-eco-r20``
     - ``19bf6b9``
     - ``aeq``
     - ``top-eco-r19``'s trimmed database through the skew stage of ``19bf6b9`` (constraints read again after the plans, 6 setup swaps on the sample-input paths) and the final stage; the ECO top
     - +0.9
     - 0
     - +2.1
     -
     - 0
     - 49,061
     - 6,461
     - ``aeq_top_r20.rst``
   * - ``top-eco-r21``
     - ``a54d0c1``
     - ``aeq``
     - kit-update ECO of ``top-r20`` by ``make top-eco``: swap (2,396 hold buffers), both routes 0 markers, repair, trim, skew stage (9 setup swaps on the sample-input paths), final; sign-off OPEN (ir, electrical, constrained, goals), slack met; the ECO top
     - +0.2
     - 0
     - +2.5
     -
     - 0
     - 49,030
     - 6,461
     - ``aeq_top_r20.rst``
