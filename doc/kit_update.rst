Kit update ECO
==============

The ECO applies a later release of the ASAP7 kit to the frozen design. The
tile ``aeq_tile`` is signed off on the installed kit (run ``tile-r3``); the
top ``aeq`` is not yet, so its ECO would start from its best routed
database. The release bans two kinds of standard cell and raises the wire
capacitance. We apply it by script to the frozen routed
databases, with the same limits, and keep the outlines, the pins and the
macro placement. The RTL, the constraints and the flow scripts of the frozen
design stay as they are.

The release
-----------

* Every cell whose drive is below x1 is banned, in all three Vts.
* Every AOI or OAI cell with a three-input group is banned.
* Wire capacitance per unit length rises by 10% on M1 to M3 and by 6% on M4
  to M7. Resistance and vias are unchanged.

``eco/kit_update.py`` builds the updated kit from the installed one into
``build/kit_update`` (``make kit-update``). It writes the Liberty files of
every corner that the flow and sign-off read (SS, TT and FF, five libraries
in each of the three Vts) without the banned cells, the flow's layer RC
(``setRC.tcl``) and the extraction rules (``rcx_patterns.rules``) with the
capacitance scaled, the list of banned cells and a replacement for each.

Banned cells
------------

Both classes are derived from the installed Liberty. The drive of a cell is
the rating in its Liberty name (xp33 is 0.33, x1p5 is 1.5). Fill, decap and
tap cells have no Liberty view and are not touched. The script also
measures each output's drive from the NLDM tables, as the slope of delay
against load beside that of ``INVx1``, and lists where the two disagree:
``AOI211x1``, ``AOI221x1`` and ``FAx1`` measure weaker than x1, and
``AOI31xp67``, ``NAND4xp75`` and ``NOR4xp75`` (in LVT and SLVT also
``OAI31xp67``) measure at least as strong. Most of them have a series stack
on one edge only. The rating decides, because the release is stated in it.

The groups of a cell come from its output function. Where the complement of
the function is a sum of products over disjoint inputs, the cell is an AOI
and the products are its groups; a product of sums over disjoint inputs
makes it an OAI. NAND, NOR and the inverter, which have one group or only
single inputs, do not count. ``A2O1A1I`` and ``O2A1O1I`` have no such form
and are banned for their drive alone.

.. list-table:: Banned cells per Vt (202 cells in each Vt's five libraries)
   :header-rows: 1

   * - Vt
     - below x1
     - three-input group
     - both
     - banned
   * - RVT
     - 61
     - 20
     - 20
     - 61
   * - LVT
     - 61
     - 20
     - 20
     - 61
   * - SLVT
     - 61
     - 20
     - 20
     - 61

Every AOI and OAI cell with a three-input group in this kit is also
fractional, so the second class adds no cell, and 183 cells are banned in
all. The delay cells ``HB1xp67`` to ``HB4xp67`` are among them.

Replacements
------------

Each banned cell has a replacement in its own Vt, checked by simulation of
every input pattern:

* 25 a Vt are resized to the smallest full-drive cell of the same function
  and pins (``NAND2xp33`` to ``NAND2x1``, ``HB4xp67`` to ``BUFx2``).
* 36 are rebuilt from two to four full-drive cells. A three-input group
  becomes an ``AND3x1`` or ``OR3x1`` in front of a smaller AOI, OAI, NOR or
  NAND (``AOI31xp33`` is ``AND3x1`` and ``NOR2x1``), and an inverting cell
  without a full-drive twin becomes its complement and ``INVx1``
  (``MAJIxp5`` is ``MAJx2`` and ``INVx1``).

AO and OA cells with a three-input group are not used in replacements. They
are an AOI or OAI with an inverter behind them and would bring the banned
stack back.

Wire capacitance
----------------

The scaled figures are those the flow and sign-off read. In ``setRC.tcl``
the capacitance of M1 to M7 is scaled by its layer's factor. The flow's
generic signal and clock estimates (``set_wire_rc -signal`` and ``-clock``)
stand for no single layer, so they take the larger factor, 1.10. In the
extraction rules the coupling and fringe columns of every capacitance table
of M1 to M7 are scaled, and the resistance tables are left as they are.

``eco/check_kit_update.py`` (``make kit-update-check``) holds every scaled
figure to exactly its factor against the installed kit, and finds the
banned cells again by rules of its own. None of them may be usable in the
updated Liberty, and no other cell may be missing. It fails on a copy of the
kit with M4 scaled by 1.07, with one M2 row of the rules left unscaled, and
with ``NAND2xp33`` put back into one Liberty file
(``make kit-update-check-selftest``).

ECO stages
----------

Each level runs the same stages (``eco/eco.mk``), each in its own OpenROAD
session with the updated kit:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - swap
     - ``eco/swap.tcl``
     - removes fill, replaces every banned instance, legalizes only the
       changed cells, repairs slew, capacitance, setup and hold on placement
       estimates, and removes the wires of every net whose pins changed
   * - route
     - ``eco/route.tcl``
     - globally routes the nets without wires and runs the detailed router
       with the unchanged nets' wires in place
   * - extract
     - ``eco/extract.tcl``
     - extracts with the updated rules
   * - post-route, two rounds
     - ``eco/post_route.tcl``
     - repairs on the extracted parasitics, setup with a 15 ps margin, and
       routes the changed nets again by incremental global routing
   * - final
     - ``eco/final.tcl``
     - fill, database, DEF, netlist, and SPEF with the updated rules

Replaced cells start at the origin of the banned cell. During each
legalization the unchanged cells are locked, so only new and resized cells
move. Hold is repaired with full-drive buffers, because every delay cell of
the kit is fractional. The top reads the tile's ECO views
(``eco/tile_views.tcl``, one corner a session).

``eco/check_eco.py`` (``make tile-eco-check``, ``make top-eco-check``)
fails if any banned cell is left in the level's final netlist or if a macro
or the die area differs from the frozen DEF, and counts the instances
added, removed and resized against the frozen netlist. The sign-off
configurations ``signoff/aeq_tile_eco.toml`` and ``signoff/aeq_eco.toml``
read the updated Liberty and rules in their corners and keep ports, pins,
pin order and outline against the frozen database.

Trial on the previous tile
--------------------------

The figures in this section are from a trial, not from the frozen
database. The trial ran the tile stages on a copy of the routed tile of the
previous outline (180.036 x 97.200 um, run ``tile-r2``), with three
threads. The real cost will be taken from the final databases of both
levels.

.. list-table:: Trial, function mode, extracted parasitics
   :header-rows: 1

   * - figure
     - frozen, installed kit
     - frozen, updated rules only
     - ECO, first repair round
     - ECO, second repair round
   * - setup WNS at SS
     - +10.8 ps
     - -4.6 ps
     - -28.2 ps
     - +15.4 ps
   * - setup TNS at SS
     - 0
     - -6.8 ps
     - -42.0 ps
     - 0
   * - hold WNS at FF
     - +5.9 ps
     - +6.1 ps
     - -1.1 ps
     - +11.0 ps
   * - hold WNS at SS
     - +9.4 ps
     - +10.3 ps
     - +20.3 ps
     - +23.9 ps
   * - logic cells
     - 71,539
     - 71,539
     - 77,389
     - 77,502
   * - cell area
     - 7,116.9 um2
     - 7,116.9 um2
     - 8,955.9 um2
     - 8,961.0 um2
   * - utilization
     - 49.7%
     - 49.7%
     - 60.4%
     - 60.4%
   * - banned cells
     - 51,755
     - 51,755
     - 0
     - 0

The first column is the signed-off state and equals the flow's own final
report. The second times the frozen tile, banned cells included, on
parasitics extracted with the updated rules. The raised capacitance alone
costs 15 ps of setup at SS. The full-drive cells cost 26% of cell area
(11 points of utilization), and the ECO tile closes with margin at both
corners. In shift mode it holds with 11.0 ps at FF.

The replacement itself resized 48,476 instances and rebuilt 3,279 (1,506 of
them ``MAJIxp5``) from 6,558 cells. Repair then added 1,211 hold buffers in
the swap stage, because the 1,848 ``HB`` delay cells became ``BUFx2``, and
77 in the first post-route round. The second round resized 56 cells and
added four hold buffers. Against the frozen netlist the ECO tile has 9,243
instances added, 3,280 removed and 48,559 resized. Every net whose pins
changed, moved or turned was routed again: 73,945 of 77,294 after the swap
stage, 223 and 246 after the repair rounds. The router ended with no marker
after each stage.

The second round was run by a trial script, because the first round had
already been run by the older post-route stage. It put back the clock
tree's dummy loads (see below) and then repaired and routed as the
post-route stage now does.

.. list-table:: Trial run times (three threads)
   :header-rows: 1

   * - stage
     - time
   * - swap
     - 2.5 min
   * - route
     - 41 min
   * - first repair round, with routing
     - 25 min
   * - second repair round, with routing
     - 26 min
   * - extraction, final views, GDS, each
     - under 1 min

The first repair round predicted +1.2 ps of setup at SS on global routes
and gave -28.2 ps once routed. The worst path runs through a slew buffer
that repair had added (``load_slew8609``, 97 ps at SS). The
post-route stage now repairs setup with a 15 ps margin, and a second round
is part of the flow.

Sign-off on the trial
---------------------

``signoff run signoff/aeq_tile_eco.toml`` ran on the trial's final
database with ``-D`` pointing at the trial folders, for the checks that
take minutes. Lock, placement, grid, structure, macros, electrical,
parasitics, slack (36 of 36 items, setup +15.4 ps and hold +11.0 ps), corners,
routing, clocks (skew 24.6 ps) and goals (utilization 60.4%, 9,243 cells
added) passed. Frozen failed on the clock tree, which the configuration no
longer keeps, and passed on ports, pins, pin order and outline afterwards.
Design, bench, coverage, mutants, gate simulation, size, equivalence, RTL
match, crossings, antenna, power, drop, DRC, LVS, SDC, constraints,
exceptions and the project checks were not run on the trial.

Top
---

No routed top of the current floorplan exists yet, so the top stages were
only tried as far as the replacement (``make top-eco-dry-run``) on the
older routed top (run ``top-r3``) with the trial tile's ECO views. It
resized 17,978 instances and rebuilt 1,692 from 3,384 cells in 49 s, and
legalization moved no cell more than 1.4 um. On placement estimates the top
then misses hold by 228.5 ps at FF (85.5 ns in all), because its 2,207
``HB4xp67`` hold cells are now buffers, and setup by 132.9 ps at SS. 29,070
nets would be routed again. Repair, routing and sign-off of the top have
not been run.

Faults found in the trial
-------------------------

* ``dbInst::swapMaster`` crashed in the timer (``equivCellsArcs``), which
  cannot compare a master that has no Liberty cell. The swap stage now
  removes each banned instance and creates its replacement under the same
  name.
* The first version dropped every replacement whose output was open, and
  with it 109 dummy loads of the clock tree (``INVxp67``). Sign-off's
  ``frozen`` check failed on ``clock_tree`` with 1,342 changed sinks. Only
  cells with several outputs drop a part now, and the trial put the loads
  back as ``INVx1`` before its second round. The corrected swap stage, run
  again on the same copy, keeps all 477 loads. The check still counted the
  same 1,342 sinks as changed with the loads resized, so the ECO
  configurations no longer keep the clock tree.
* In the second round, ``repair_timing -setup`` stopped with RSZ-0074 on a
  net that ``repair_design`` had just split. The buffers are now routed
  globally before setup repair.
* The first timing report of the frozen tile read +129.2 ps of setup at SS
  and the same figures with either set of rules. Extraction alone does not
  annotate the timer, so the report now writes the SPEF and reads it back.
* The self-test of ``eco/check_eco.py`` at first missed its own fault (an
  SRAM moved by one site), because it edited the DEF's ``DESIGN`` line in
  place of the component. It now fails the check as it should.
