aeq_tile: the signed-off tile rebuilt on a new machine
======================================================

Run ``tile-r5``: ``make NUM_CORES=8 tile-final tile-final-report`` at commit
``02a2766`` (tile flow, RTL and constraints unchanged since ``b0ee23a``) in
an empty build folder on a replaced machine, then ``make top-views`` and
``signoff run signoff/aeq_tile.toml --record -j 3``, beside the top's
placement and the tile's kit-update ECO.

Result
------

The rebuilt tile equals ``tile-r3`` and ``tile-r4`` in every figure that the
final reports and sign-off print (``build/aeq_tile/final_report_func.txt``)::

    func  SS     setup WNS      5.0 ps  TNS        0.0 ps
    func  FF     hold  WNS     11.8 ps  TNS        0.0 ps
    shift FF     hold  WNS     12.0 ps  TNS        0.0 ps
    insertion   SS 256.1 ps
    cells       72140, 7173.9 um2
    utilization 54.2 %
    SLVT        346 cells, 0.5 %
    router DRC  0 violations

Global routing ended at -16.5 ps, as in ``tile-r3``. Sign-off::

    PASS  drc          3 of 3 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1190 s
    figures: ... cell_area_um2=7173.9 wire_length_um=2.3955e+05 power_mw=34.97 period_ns=0.909
             setup_slack_ns=0.004845 hold_slack_ns=0.011821 ...
    SIGNOFF PASS aeq_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``--record`` wrote the same figures, so ``runs/signoff.csv`` did not change.

Wall times on 8 threads (stage logs' ``.time`` files) on this machine:
synthesis 51 s, global placement 142 s, placement 36 s, tree 68 s, global
route 242 s, detailed route 612 s, route repair 302 s, post-route stage
361 s, final 26 s; about 32 minutes in all (96 in ``tile-r4``), and
20 minutes for sign-off on 3 jobs.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``02a2766`` with an empty HOME and
``CI_CORES=6``, beside the tile's flow: ``ci: 8 passed, 0 failed``, the bench
with its mutants in 740 s.

Kit-update ECO on this tile
---------------------------

Run ``tile-eco-r5``: ``make ECO_THREADS=4 kit-update tile-eco tile-eco-views``
on ``tile-r5``'s databases (4 threads, against 8 in ``tile-eco-r4``), beside
the top's runs, then ``signoff run signoff/aeq_tile_eco.toml --record -j 4``.
Its trim report reads SS setup +6.9 ps and FF hold +11.0 ps; sign-off
printed the figures of ``tile-eco-r3`` (setup_slack_ns=0.006952,
hold_slack_ns=0.010909, cell_area_um2=8955.1, power_mw=41.275) and
``SIGNOFF PASS aeq_tile_eco: 29 passed``. Wall times: swap 77 s, routes
1,282 s, 1,399 s and 1,514 s, trim 52 s, final 23 s; sign-off 21 minutes.
