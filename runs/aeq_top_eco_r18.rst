Run top-eco-r18: the kit-update ECO of top-r18 (stopped in its first route)
============================================================================

The top's kit-update ECO (``eco/eco.mk``, ``make top-eco``) on the frozen top
of run ``top-r18`` (RTL ``75aa326``), with the views of the ECO tile
``tile-eco-r7``, scripts of ``4944553``, 12 threads.

Tile ECO sign-off
-----------------

``signoff run signoff/aeq_tile_eco.toml --record -j 3 --out
build/signoff/aeq_tile_eco`` on ``tile-eco-r7`` ends::

    SIGNOFF PASS aeq_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +6.952 ps and hold +10.909 ps, 41.275 mW, 8,955.1 um2 of cell
area and 30,655 timed endpoints: the figures of ``tile-eco-r6``.
``runs/signoff.csv`` was rewritten by ``--record`` with the same figures.

Swap
----

``swap.tcl`` (619 s, 2.7 GB) resized 19,254 banned instances and rebuilt
1,760 from 3,520 cells. On placement estimates the replacement alone left
setup -135.2 ps at SS and hold -123.5 ps at FF (TNS -38.9 ns, 1,819
endpoints; worst ``u_port_in/q[65]``). Repair inserted 131 slew buffers,
38 setup buffers and 322 hold buffers and resized 713 cells, to setup
-0.9 ps at SS and hold -22.1 ps at FF by those estimates; 36,833 of 51,315
nets lost their wires.

First route, stopped
--------------------

The detailed route fell from 6,363 markers to 142 by its 11th iteration and
then stayed at 114 to 121 from the 13th to the 17th, each iteration taking
8.5 minutes on about 2.5 cores. It was stopped in the 17th iteration, 2 h
after its start, because 13 more iterations at that rate would have left no
time for the repair and the second route.

The report of its 10th iteration (``route_drc.rpt-10.rpt``, 170 markers)
places all but 21 of them in one window of about 3 x 8 um at the west edge
(x 6.8 to 9.1 um, y 100 to 108 um), among the sample input nets
(``in_data``, ``in_port``) and the nets of new buffers: shorts, end-of-line
keep-outs and cut spacing on M2 to M4. The rest are M7 shorts at the strap
ends (y about 206.9 um) and two M5 spacing faults of ``out_data`` nets
against VSS.

Cause. In an 8 x 12 um window round that spot, the frozen top holds 256
``HB4xp67_ASAP7_75t_R`` hold cells on the sample inputs (with fillers
round them); the swap's database holds 928 ``BUFx2_ASAP7_75t_R`` cells
named ``hold*`` there, 1,031 cells in all, covering 78 of the 96 um2. The
updated kit bans the ``HB`` cells and resizes each to a ``BUFx2``, which has
far less delay, and repair puts the hold buffers that make up the
difference at their driver, so the legalizer packs them into every free
site beside the input ports. The router cannot reach the pins there.

Fix (commit of this record). In the top's swap and in its post-route
repair, the cells that repair adds keep one free site on each side in the
legalization that follows (``legalize_cells`` in ``eco/eco_kit.tcl``, with
``set_placement_padding -instances``), so that stacked hold buffers spread
out. The tile's ECO does not use it, and its results do not change. The
padding was tried on the ECO tile's database (21 buffers, 5.1 um of
displacement, ``check_placement`` clean), not yet on the top.

Not run
-------

The ECO top with the padding was started at ``11f146e`` at the end of this
session. Its swap (656 s, 2.7 GB) gave the same slack figures as the first
one, and legalized 5,114 padded cells with a mean displacement of 0.4 um and
a maximum of 50.3 um. The stage reports 5,114 padded cells, but repair reports
only 491 inserted buffers; the difference has not been examined. In the same
8 x 12 um window, it left 883 cells covering 67.4 um2, where the unpadded swap
left 1,031 cells covering 78.1 um2, so the spot is thinned but not cleared.
That route died with its session. It was started again on the same swap
(12 threads): its first pass left 9,396 markers, against 9,360 unpadded, and
it was stopped in its second iteration to give the machine to the first
route of ``top-r19``, so whether one free site a side clears the spot is not
known. The padding is two sites a side since ``74969b3``, and the ECO of the
mended RTL's top runs on ``top-r19`` (``runs/aeq_top_r19.rst``).
