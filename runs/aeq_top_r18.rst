aeq: the reset-crossing RTL laid out on a replaced machine
==========================================================

Runs ``tile-r7``, ``tile-eco-r7`` and ``top-r18``: both levels rebuilt from
an empty build folder on a replaced machine (15 cores, 47 GB), the top from
the RTL of ``75aa326``, which mends three reset crossings of the top
(``aeq_core_cfg``, ``aeq_regs``, ``aeq_reset_sync``) and times ``scan_en``
in the shift mode. The tile's RTL did not change.

The RTL change
--------------

The reset-crossing bench (``make reset-bench``, ``tb/aeq_reset_tb.sv``)
sweeps each fault over its window of phases and pulse widths:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of ``6a2dc39``
     - RTL of ``75aa326``
   * - ``short_core_reset``: a core reset of 1 to 10 ``clk`` edges about 20
       cycles after an ``APPLY``, then ``STATUS`` and ``APPLY`` at beat 40
     - fails 423 of 660 points: ``STATUS`` reads 0x0 12.2 ns after
       ``rst_n`` rises, and the ``APPLY`` at beat 40 is answered OKAY
     - passes 660: ``APPLY_BUSY`` from the read at which ``CORE_IN_RESET``
       reads 0 until the commit, ERROR at beat 40, the retry accepted
   * - ``fabric_after_core_reset``: ``hresetn`` falls 3 to 10 ns after
       ``rst_n`` rises, with an unapplied ``BAND`` write
     - fails 75 of 213: the snapshot holds ``BAND`` 0x3333 with ``REINIT``
       0 at 6.4 ns, a mixture up to 8.8 ns
     - passes 213: the defaults up to 8.6 to 8.8 ns, the applied set after
   * - ``reset_window_refall``: a transfer kept at edge 1 or 2, ``hresetn``
       low again before edge 3
     - fails 12 of 18, and the RTL assertion fires in all 18
     - passes 18, no assertion

The bench of twelve runs, coverage and mutants pass on the new RTL
(``signoff run signoff/aeq.toml --only lock,design,bench,coverage,mutants``),
and so does the four-state reset simulation of the RTL (``reset_x.py``).
Synthesis adds two ``clk`` flops (the request arms), four ``hclk`` flops
(the registered reset, the apply and ``REINIT`` stages, the both-reset
flag) and the pin copy beside the fabric synchronizer. The scan stitch puts
775 flops on the fabric chain (771 before) and 1,279 or 1,280 top flops on
each core chain.

``scan_en`` in shift: ``signoff --early`` on the synthesized top fails
``constrained`` on ``crossings/shift`` only, because the launch of
``scan_en`` on one domain's clock into the other domain's flops is cut by a
false path. A bound of 10 ns was refused by the locked limit on
``set_max_delay`` (0.909 ns), which cannot cover the tester's 2 ns. The item
is listed as ``aeq:constrained:crossings/shift``.

Tile
----

``make NUM_CORES=8 tile-final tile-final-report`` at ``75aa326`` (the tile's
RTL is that of every earlier tile run), 45 minutes to GDS: SS setup
+5.0 ps, FF hold +12.0 ps in shift and +11.8 in function, 72,140 cells,
54.2%, 0 router markers, the figures of ``tile-r3`` and ``tile-r6``. The
kit-update ECO (``make NUM_CORES=4 kit-update tile-eco tile-eco-views``,
``tile-eco-r7``) equals ``tile-eco-r6``: +6.9 ps at SS, +10.9 ps of hold
at FF, 77,461 cells, 65.4%, and ``make tile-eco-check`` passes (8,603
added, 3,282 removed, 49,305 resized, no banned instance).

Top
---

``make top-views top-final`` on ``tile-r7``'s routed database (``-o
build/aeq_tile/synth.v``, since the tile's synthesis reads
``rtl/common``, whose ``aeq_reset_sync.sv`` the tile does not instantiate),
with the flow's defaults: ``TOP_THREADS=10`` up to the first detailed
route, then ``TOP_THREADS=12`` from the repair on (the make was restarted
between the two, once the first route had written its database).

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - tree and its repair (``cts.log``)
     - SS setup -87.7 ps after the tree, -35.1 ps after the repair; FF hold
       -81.4 ps, then +9.9 ps
     - 268 s
   * - global route (``grt.log``)
     - 948 overflows; SS setup -110.5 ps, FF hold -33.0 ps
     - 104 s
   * - first detailed route
     - 18 markers, all at y = 206.6 to 207.1 um, the north ends of the
       channel straps at H1, as in ``top-r11``; 28.5 GB
     - 3,580 s
   * - repair on its parasitics (``post_repair.log``)
     - routed SS -164.5 ps, FF hold -29.6 ps; port delay chains set (worst
       port register 27.3 ps from the mean); repaired SS -27.0 ps, FF hold
       +10.0 ps by the estimate
     - 172 s
   * - second route of the whole die
     - 1,076 global-route overflows, 105 relay inputs kept their wires,
       0 markers; 31.4 GB
     - 2,781 s
   * - ``route_fix``
     - no marker, the database is written unchanged
     - 19 s
   * - trim (``trim.log``)
     - routed SS -119.4 ps, FF hold -12.7 ps; 476 Vt swaps, then useful skew
       by Vt swaps on the delay chains (-76.6 to -39.5 ps) and 31 hold swaps
     - 285 s

The final reports (``final_report_func.txt``, ``final_report_shift.txt``)::

    func   SS  setup WNS    -39.5 ps  TNS     -516.0 ps  hold WNS     16.9 ps
    func   FF  setup WNS     90.1 ps  TNS        0.0 ps  hold WNS     -8.6 ps  TNS  -9.6 ps
    shift  SS  setup WNS      5.8 ps  TNS        0.0 ps  hold WNS     16.9 ps
    shift  FF  setup WNS    477.0 ps  TNS        0.0 ps  hold WNS     -8.6 ps  TNS  -9.6 ps
    cells 44018 (5600.9 um2), SLVT 19.2%

The worst hold path is ``scan_in[3]`` into ``u_tile_x0``, the same kind of
scan input path as ``top-r14``'s ``scan_in[1]`` (-0.66 ps there). The setup
misses are again inside the tap update. Both are placement and routing
figures of this run; the RTL change touches neither path. The shift mode's
worst setup path is the tap readback's held index into ``tap_hold``
against the crossings' 909 ps bound (+5.8 ps).

Sign-off
--------

The tile first: ``signoff run signoff/aeq_tile.toml -j 3`` on ``tile-r7``
gives ``SIGNOFF PASS aeq_tile: 28 passed`` (setup +4.8 ps, hold +11.8 ps,
34.97 mW), which the top's ``levels`` check needs on this GDS.

The top's first run (``signoff run signoff/aeq.toml --record -j 12``,
40 minutes) ended ``SIGNOFF FAIL aeq (not signed off): 25 passed; failed:
routing; open: slack, electrical, constrained``. ``routing`` failed only
because nothing failed under its pending row (the M7 fault of ``top-r14``):
the second route of this run left no marker, and DRC passes on 467 windows.
The row was removed and the run repeated (below). The other items:

* slack: setup -39.5 ps at SS on 47 endpoints inside the tap update (TNS
  -0.52 ns), hold -8.2 ps at FF on 2 endpoints at ``scan_in[3]`` into
  ``u_tile_x0``, in both modes. In shift, with ``scan_en`` free, setup
  passes, and hold misses only at that scan input, so no path from
  ``scan_en`` misses.
* electrical: 47 pins over the slew limit at SS (worst ``wire3626/A``,
  1.263 ns), the routes round a tile as in ``top-r14``.
* constrained: ``crossings/shift``, the cut launches of ``scan_en`` into
  the other domain (798 ``hclk`` and 5,133 ``clk`` scan-enable pins).
* passed: DRC, LVS, IR (within 2.25%), power 304.8 mW, clocks with port
  skew, crossings with the pin copy (17 items), equivalence, gate-level
  simulation, bench, coverage and mutants, levels and goals.

The repeated run (``signoff run signoff/aeq.toml --record -j 12`` at the
commit of this record, 39 minutes) ends::

    SIGNOFF OPEN aeq (not signed off): 26 passed; open: slack, electrical, constrained

with the same figures: static drop 1.95% on VDD and 2.16% on VSS (2.25%
allowed), power 304.8 mW, setup -39.5 ps and hold -8.2 ps, 47 slew pins.
``runs/signoff.csv`` holds it for ``aeq``.

Own checks
----------

``make own-checks CHECK_THREADS=2`` on ``tile-r7`` and ``top-r18``:

* scan shift: pass, top chains of 13,359, 13,360, 13,360, 13,360 and 775
  flops, each pattern out after exactly its chain length;
* four-state reset: pass on the RTL and on the top netlist;
* metrics: pass (utilization, SLVT shares, channel widths, the tap update
  loop of 9 cycles);
* flat timing: fail, setup -103.8 ps at SS out of ``u_tile_y3`` into
  ``u_port_in/q[143]`` and -27.9 ps into ``u_tile_x3``'s tap registers;
  hold -41.3 ps at SS and -50.8 ps at FF (``top-r16``: -137.7 and
  -45.1 ps);
* clock groups: fail, TOP 97.3/102.8 ps, transport 79.3/93.6 ps and the
  sample input registers 57.9 ps at FF, against 45.5 ps.

Not run
-------

The top's kit-update ECO was not run on ``top-r18`` (its two routes take
longer than this session had left), so ``aeq_eco`` has no top of the
current RTL and its pending rows stand for ``top-eco-r14``. No ECO was
tried on the hold miss at ``scan_in[3]`` or on the tap update's setup.
