aeq_tile: outline for 54% and a 12 ps hold margin
=================================================

Run ``tile-r3``: the tile from the RTL of ``f0016b7`` with the flow of
``b0ee23a`` (``make tile-final tile-final-report``, 8 threads for the first
pass and 4 for the second). Timing is at SS and FF with 5% derates, 27 ps
setup and 8 ps hold uncertainty, on parasitics extracted from the routed
wires.

What changed
------------

The routed tile of ``tile-r2`` was at 49.7%, where the specification asks
for 54%. The outline keeps its 360 rows and narrows from 3,334 to 3,080
sites (180.036 to 166.320 um), sized from the cell area of ``tile-r2``
(``doc/floorplan.rst``, "Tile outline"). Flat timing had read hold inside the
tile 4 to 6 ps worse than the tile alone, so the hold margin of the repairs
after the tree, at global route and after routing rises from 6 to 12 ps.

The first pass
--------------

The first pass routed with no marker and met hold, but missed setup at SS::

    func  SS     setup WNS    -21.8 ps  TNS     -891.4 ps
    func  FF     hold  WNS     11.8 ps  TNS        0.0 ps

Every failing path started at ``scan_en``, which the tile's functional SDC
leaves free with half the period as its input delay::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_grad_engine.product_iq[1][6]$_DFF_P_
                    -21.77   slack (VIOLATED)

The post-route stage repaired hold alone, and its 12 ps margin took the scan
enable paths from -11.8 ps (after routing) to -21.8 ps. The stage now
repairs setup before and after the hold repair, and routes again only the
nets whose pins changed.

The second pass
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-r2``
     - ``tile-r3``
   * - outline (um)
     - 180.036 x 97.200
     - 166.320 x 97.200
   * - utilization (cells, taps, SRAMs over the core)
     - 49.7%
     - 54.2%
   * - cells, area (um2)
     - 71,539
     - 72,140, 7,173.9
   * - setup WNS at SS (func)
     - +10.8 ps
     - +5.0 ps
   * - hold WNS at FF (func, shift)
     - +5.9 ps
     - +11.8 ps, +12.0 ps
   * - clock insertion at SS, FF
     - 247.6, 145.5 ps
     - 256.1, 150.1 ps
   * - SLVT share
     - 0.5%
     - 0.5%
   * - router markers
     - 0
     - 0

Global routing ended at -16.5 ps of setup, detailed routing in 31 minutes
with no marker.

``signoff run signoff/aeq_tile.toml --record`` on this database: SIGNOFF
PASS, 27 checks, setup +4.8 ps, hold +11.8 ps, 34.97 mW on the bench
workload, written to ``runs/signoff.csv``.

The top's synthesis and floorplan stages read the views of the first pass.
Their abstract is identical to the second pass's, and the timing views differ
in a few arcs by fractions of a ps. Every later top stage read the views of
the second pass.

Not checked: the log of the second pass's post-route stage was overwritten
at its start by a second make that was stopped within seconds; the stage's
database and the final reports are complete.
