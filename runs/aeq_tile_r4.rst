aeq_tile: the signed-off tile rebuilt from a clean build folder
================================================================

Run ``tile-r4``: ``make tile-final tile-final-report NUM_CORES=8`` at commit
``c220f42`` in an empty build folder, then ``make top-views`` and ``signoff
run signoff/aeq_tile.toml --record -j 4``. RTL, constraints and tile flow
are those of ``tile-r3`` (no change to ``rtl/``, the tile's SDC or
``flow/aeq_tile/`` since ``b0ee23a``). Every stage ran on 8 threads; the
second pass of ``tile-r3`` had used 4 for its later stages.

Result
------

The rebuilt tile equals ``tile-r3`` in every figure that the final reports
and sign-off print (``build/aeq_tile/final_report_func.txt``)::

    func  SS     setup WNS      5.0 ps  TNS        0.0 ps
    func  FF     hold  WNS     11.8 ps  TNS        0.0 ps
    shift FF     hold  WNS     12.0 ps  TNS        0.0 ps
    insertion   SS 256.1 ps
    cells       72140, 7173.9 um2
    utilization 54.2 %
    SLVT        346 cells, 0.5 %
    router DRC  0 violations

Sign-off::

    PASS  drc          3 of 3 items passed, 2395 s
    PASS  mutants      2 of 2 items passed, 2424 s
    figures: ... cell_area_um2=7173.9 wire_length_um=2.3955e+05 power_mw=34.97 period_ns=0.909
             setup_slack_ns=0.004845 hold_slack_ns=0.011821 ...
    SIGNOFF PASS aeq_tile: 27 passed

``--record`` wrote the same figures as ``tile-r3``, so ``runs/signoff.csv``
did not change.

Wall times on 8 threads (stage logs' ``.time`` files): synthesis 128 s,
global placement 417 s, placement 105 s, tree 206 s, global route 794 s,
detailed route 2,061 s, route repair 836 s, post-route stage 992 s, final
75 s; 96 minutes in all, and 40 minutes for sign-off on 4 jobs.
