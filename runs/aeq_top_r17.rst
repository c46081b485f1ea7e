aeq: closure ECO on the routed top
==================================

Run ``top-r17``: the closure stages of ``flow/aeq/top.mk`` (``close_nets.tcl``,
``close.tcl``, then ``route_fix.tcl`` among the kept wires) on the trimmed
database of ``top-r16`` (``top-r14``'s routes), in a build folder of its
own, 14 threads::

    make top-close TOP_BUILD=build/aeq_c1 TOP_THREADS=14 \
      -o build/aeq_c1/trim.odb -o build/aeq_c1/post_route_fix.spef

The scripts are those of commit ``dae48be``, except that the run read them
before ``close_session.tcl`` took over the opening of the database (the
kit-update ECO's switch); what the stages do is the same. The run was
stopped in its route, so it has no final database, no extraction and no
sign-off run.

The idea
--------

Every miss that sign-off finds on ``top-r14`` and ``top-r16`` is small
except the slew: 62 pins over the 320 ps limit at SS. Traced on the
extracted parasitics, all but four end nets whose pins stand 100 to 130 um
apart, one tile height, and whose routes run 300 to 470 um: the router took
them from one horizontal channel to the next through a vertical channel
instead of over the tile on M7. The worst, ``net6963`` (``wire6963`` to
``wire6960``, 1.18 ns), runs east along the horizontal channel at
y = 101 um on M4 to the vertical channel at x = 351 um, 113 um north on M3,
and back west on M6 along the channel at y = 215 um. The other four pins are
the inputs of three clock rib buffers on ``clk_root`` (390 ps; 18 loads over
362 um of route from one ``BUFx16f``) and one driver's own output. The
stage puts repeaters on the routed path of each detoured net, gives the
clock net a second driver, repairs setup and hold, and routes only the nets
it changed.

What it did
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``close_nets.tcl`` (101 s, 1.7 GB)
     - 117 nets over 270 ps at a cell pin at SS or FF; 46 port entries left out
       (output ports with no Liberty limit, which sign-off does not judge)
   * - repeaters (``detour_buffers.tcl``, at most 3 a net, one each 120 um of
       route)
     - 183 ``BUFx6f`` on 106 nets; 10 detoured nets without a free point on
       their path
   * - clock net
     - ``clk_root`` split: 9 of its 18 loads moved to a second ``BUFx16f``
   * - timing on the kept SPEF and placement estimates for the new nets
     - SS setup -56.9 ps (TNS -4.42 ns, worst at ``u_port_in/q[24]``), FF hold
       -17.9 ps
   * - repair (``repair_design``, sizing, hold buffers; 221 s, 3.7 GB for the
       stage)
     - 2 slew buffers, 311 cells resized (242 up, 69 Vt), 22 hold buffers;
       SS setup +1.7 ps, FF hold +4.0 ps by the estimate
   * - legalization
     - 484 cells changed or added, at most 34.3 um moved; 795 nets lost their
       wires, with ``net2064`` of the last marker 796
   * - route among kept wires (``route_fix.tcl``)
     - first pass: 22 min 52 s, 27.4 GB peak, **8,495 markers**; second pass:
       8,162 markers at 10% after 5 minutes; stopped

The markers after the first pass, by layer and kind (router's table):

.. list-table::
   :header-rows: 1

   * - kind
     - M3
     - V3
     - M4
     - V4
     - M5
     - M6
     - other
   * - short
     - 329
     - 2
     - 1,609
     - 66
     - 257
     - 1,091
     - 93
   * - end-of-line keep-out
     - 595
     -
     - 808
     -
     - 168
     - 483
     - 69
   * - cut spacing
     -
     - 694
     -
     - 293
     -
     -
     - 206
   * - spacing, end of line and rechecks
     - 436
     -
     - 643
     -
     - 223
     - 311
     - 119

What this run shows
-------------------

* The new nets cannot find tracks among the kept wires: the shorts lie on
  M4 and M6, the horizontal layers of the channels, where the split nets'
  halves have to run. A whole route of the die had ended with one marker on
  the same cells (``top-r14``), because it lets the router negotiate every
  net and send some round a tile; a route among kept wires cannot.
* The second driver on ``clk_root`` moved the clock arrival at the port
  registers enough to cost 56.9 ps of setup on their input paths, which
  the sizing then had to win back (311 resized cells, most of the 795 nets).
* The global route of ``top-r14``'s second route already read 1,354 wire
  overflows, its bottleneck on layer 3 (M4, counting M1 as layer 0); the detoured nets are where that
  overflow went. This is the third well-founded attempt on the detoured
  nets' slew (repeaters after the whole route in ``top-r7``, before it in
  ``top-r8``, and among kept wires here), and none fixed it. The cause is
  the channels' horizontal capacity on M4 and M6, which a post-route stage
  cannot add; the miss stays open in ``signoff/pending`` with ``top-r14``'s
  figures.

The stage stays in the flow, off by default (``TOP_CLOSE=0``), so that
``make`` still ends.

Kit-update ECO
--------------

The same stages on the ECO's trimmed top (``make build/aeq_eco/close.odb
ECO_THREADS=4``, with ``ECO_LEVEL=top``): 91 nets over 270 ps (26 port
entries left), repeaters and the split ``clk_root`` gave -64.2 ps of setup
at SS and -24.4 ps of hold at FF on the estimates, the repair resized 1,174
cells and added 10 slew and 10 hold buffers (+5.1 ps and +4.0 ps by the
estimate), and 1,035 cells changed, 1,667 nets to route again (260 s,
4.0 GB). Its route among kept wires was not started, after the frozen top's
did not converge with half as many nets.
