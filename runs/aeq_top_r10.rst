aeq: the relay placement, routed
================================

Run ``top-r10``: the top from the RTL in an empty build folder on the views
of the routed tile of ``tile-r5`` (``make top-views``, then ``make
build/aeq/grt.odb`` and ``make build/aeq/route.odb``, 8 threads), with the
flow defaults of ``37dd2f6``: each Y tap bit reaches the near tile of the
other row through a relay buffer (``TOP_Y_TAP_RELAY=1``, 121 relays, the
spread clear of the clock spine) and the global router takes the worst 10%
of nets first (``TOP_GRT_CRITICAL=10``). This is the placement that the
trial ``relay5`` of ``top-r9`` took to global route (``runs/aeq_top_r9.rst``).

Global route
------------

The run repeats the trial exactly (``build/aeq/logs/grt.log``)::

    after the tree SS: setup WNS -104.5 TNS -16018.5, hold WNS -89.8 TNS -22771.2
    repaired SS: setup WNS -39.8 TNS -3955.0, hold WNS 21.8 TNS 0.0
    repaired FF: setup WNS 312.3 TNS 0.0, hold WNS 9.5 TNS 0.0
    Total wire overflow:   681     (Nets with overflow: 3218)
    global route SS: setup WNS -117.6 TNS -24922.4, hold WNS 9.2 TNS 0.0
    global route FF: setup WNS 115.6 TNS 0.0, hold WNS -21.4 TNS -1440.5

It does not meet the plan's gate before detailed routing (no overflow, setup
within 45 ps at SS). It goes to detailed routing as the best of the nine
placements judged at global route in ``top-r9`` and here; ``top-r9``'s own
placement (2,547 overflows, -367.0 ps) read -389.5 ps after its first route
and -64.6 ps after its second.

Wall times on 8 threads: views 20 s a corner, synthesis 34 s, floorplan
10 s, grid 122 s, placement 354 s, repair 37 s, scan 40 s, track budget
24 s, tree 169 s, global route 70 s.

Detailed route
--------------

Started at 15:23 on this run's ``grt.odb``; no result yet at this record's
commit.
