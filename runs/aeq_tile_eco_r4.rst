aeq_tile: the kit-update ECO rebuilt on the tile of tile-r4
==========================================================

Run ``tile-eco-r4``: ``make kit-update tile-eco tile-eco-views
ECO_THREADS=6`` on the routed tile of run ``tile-r4`` in an empty build
folder, at commit ``a780b64`` (the ECO scripts are those of ``tile-eco-r3``),
then ``make kit-update-check tile-eco-check`` and ``signoff run
signoff/aeq_tile_eco.toml --record -j 4``.

Result
------

It equals ``tile-eco-r3``. The trim stage's report
(``build/aeq_tile_eco/trim_report.txt``)::

    trimmed        SS  setup WNS      6.9 ps  TNS        0.0 ps
    trimmed        FF  hold  WNS     11.0 ps  TNS        0.0 ps
    Vt swaps: 19

The ECO check::

    instances: 72142 frozen, 77463 final; 8603 added, 3282 removed, 49305 resized
    macros compared: 2; banned instances: 0
    ECO check: pass

and the kit check (``kit update check: pass``, 183 banned cells). Sign-off::

    figures: ... cell_area_um2=8955.1 wire_length_um=2.495e+05 power_mw=41.275 period_ns=0.909
             setup_slack_ns=0.006952 hold_slack_ns=0.010909 ...
    SIGNOFF PASS aeq_tile_eco: 29 passed

``--record`` wrote the figures of ``tile-eco-r3`` again, so
``runs/signoff.csv`` did not change. The ECO took 2 h 25 min beside the
top's runs (``build/aeq_tile_eco/logs``), and sign-off 41 minutes.
