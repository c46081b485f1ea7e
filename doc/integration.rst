Integration notes
=================

These notes are for the chip team that places ``aeq`` beside its
subcarrier demultiplexer, its carrier-recovery block and the fabric. The
block's function and registers are in :doc:`specification` and
:doc:`interface`, and its floorplan in :doc:`floorplan`.

Clocks and resets
-----------------

* ``clk`` is the 1.1 GHz core clock and ``hclk`` the 400 MHz fabric clock.
  They are asynchronous to each other. In scan shift both ports carry the
  100 MHz shift clock.
* ``rst_n`` and ``hresetn`` may be asserted and released at any time,
  separately. Each is synchronized inside the block. Each reset must be held
  low across at least one rising edge of its own clock. At power-up hold
  ``hresetn`` low for at least two ``hclk`` edges while ``rst_n`` is low, so
  that the configuration snapshot takes its defaults.
* After ``rst_n`` rises, the first input beat is taken at the fourth rising
  edge of ``clk`` at which ``rst_n`` is high. Beats before that are ignored.
* An AHB-Lite address phase may come from the first rising edge of ``hclk``
  at which ``hresetn`` is high. One taken at the first or second such edge is
  kept, and gets wait states until the registers leave reset at the third
  (see the interface, "Fabric reset").

Port timing
-----------

The budgets are counted from the mean clock arrival at the block's port
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 400 ps input delay
   * - ``out_valid``, ``out_data``
     - ``clk``
     - 320 ps output delay
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 1.1 ns input and output delay
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift clock
     - 20% of the period

Every port is driven and loaded as by a ``BUFx4_ASAP7_75t_R`` and 4 fF. The
sample and output ports are registered by flops at their edges. The AHB-Lite
inputs go straight into the slave's response logic, because the bus answers
in the cycle after the address phase.

Data ports
----------

* The sample port has no backpressure. ``in_valid`` may be low in any
  cycle, and the window overlap comes from the last valid beat.
* The output port has no backpressure either. The output of a beat appears
  eleven ``clk`` edges after the beat was taken, and ``out_valid`` follows
  ``in_valid``.

Software sequence
-----------------

#. Write the ring registers, band, weight and step registers, and ``CTRL``
   (format, ``ADAPT_EN``, and ``REINIT`` when the taps should restart).
#. Write ``APPLY`` with bit 0 set.
#. Poll ``STATUS.APPLY_BUSY`` until it is 0. The set is then committed, at a
   block boundary, for every symbol after that boundary.

Tap reads insert at most 8 wait states each at the rated clocks. Clear
``ADAPT_EN`` first if the read taps must belong to one update.

From the initial taps the radius-directed error separates only polarization
states within about 0.2 rad of the axes, and a floating-point model of the
same arithmetic behaves alike. To acquire any polarization state, first
apply a set with ``REINIT``, ``BAND`` 0 and every ``R2`` at the
constant-modulus radius E|s|^4/E|s|^2 (3379 for the default 16QAM points,
3712 for 64QAM at odd multiples of 1/8), run it for about 40 blocks, and then
apply the ring set without ``REINIT``.

Scan
----

The plan has five chains: ``scan_in[3:0]`` to ``scan_out[3:0]`` on ``clk``,
each running through the top's own flops and all eight tiles, and
``scan_in[4]`` to ``scan_out[4]`` on ``hclk``. The netlist of the layout has
them all: each core chain holds 1,279 or 1,280 top flops and then the chain
of the same index in every tile, 13,359 or 13,360 flops in all, and the
``hclk`` chain holds 775 flops. ``scan_out`` is tied low only in the RTL.
Hold ``scan_en`` at 0 in function. Scan flops are mux-D and the ASAP7 scan
flop has only an inverted output, so a chain's data inverts from flop to
flop, and a chain's polarity follows its inversion count.

Power and layers
----------------

* The block uses M1 to M7 for signals and M8 and M9 for its supply mesh.
  The tiles use M1 to M6 only.
* The static drop allowed inside the block is 3% per rail, of which 0.75%
  is inside a tile and 2.25% in the top's grid. Each SRAM is counted at
  2 mW. Supplies are fed from a bump array on M9.
* The carrier-recovery notch carries no cells and no routing of the block.

Hand-off views
--------------

``make handoff`` collects each level's views under ``build/handoff``, for
the frozen kit (``frozen``) and for the updated kit of the kit-update ECO
(``updated``). ``make handoff-frozen`` builds the frozen set alone.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - comes from
   * - layout
     - ``6_final.gds``
     - the final stage of each level, streamed with the cells' GDS (and, at
       the top, the tile's GDS)
   * - abstract
     - ``aeq_tile.lef``, ``aeq.lef``
     - ``write_abstract_lef`` on the routed database; the tile's abstract
       obstructs M1 to M6 over its whole outline, so that no top wire enters
       it on those layers
   * - timing
     - ``aeq_tile_SS.lib``, ``_TT``, ``_FF`` and the same for ``aeq``
     - ``write_timing_model`` on the routed database with its parasitics,
       one corner a session, from an SDC without driving cells
   * - netlist
     - ``6_final.v``
     - the final stage, without filler cells
   * - parasitics
     - ``6_final.spef``
     - extraction of the routed wires. The kit has one set of extraction
       rules, so this file serves every corner
   * - constraints
     - ``aeq_tile_func.sdc``, ``aeq_tile_shift.sdc``, ``aeq_func.sdc``,
       ``aeq_shift.sdc``
     - ``constraints/``, one file a mode

The top uses the tile's views itself: its synthesis takes the tile as a
black box from the Liberty view, its floorplan places the abstract eight
times, and every top stage times the tiles through their Liberty views, in
which the tile clock pin carries the tile's own insertion delay. The top's
GDS takes the tile's GDS in. Sign-off reads the same three files for each
tile instance (``[[macro]]`` in ``signoff/aeq.toml``).
