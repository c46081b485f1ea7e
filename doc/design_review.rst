Design review
=============

The review of the plan, made before design work from the requirements and
the plan alone, found the faults below, each with a failing case worked
through the plan. The plan was fixed for every one, and each fix has a bench
run, an RTL assertion or a flow run that covers it. Bench runs are named by
their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One window holding register against an error latency of 6 or more
       cycles. The pick at cycle 4 overwrites the window of the pick at
       cycle 0 before its error arrives, so every record pairs an error with
       the wrong window and the taps never converge.
     - serious
     - L is fixed (now 12) and windows wait in a FIFO of ceil((L+2)/4)
       entries, 4 at L = 12 (specification, "Gradient store").
     - ``workload``: outputs compared with the model every cycle over many
       blocks of adaptation, so any mispaired record changes the taps and
       the outputs.
   * - 2
     - SRAM write and read meet at every block boundary. With L = 6,
       records 62 and 63 of block b are written in cycles 254 to 261 while
       the plan started reading that SRAM at cycle 256.
     - serious
     - The block mark travels down the error pipeline, and each SRAM's
       reads start L+1 cycles after the block boundary that ends its
       writes.
     - RTL assertion in ``aeq_sram_256x64`` (read and write in one cycle is
       an error) in every run; ``workload`` gradients through the outputs.
       The schedule is now 256b+13 to 256b+268 for writes, with L = 12.
   * - 3
     - The first update after a reset reads an SRAM that was never written,
       or one that holds a block from before the reset. In simulation the
       gradients go X; in silicon the taps take a random step.
     - serious
     - A written flag per SRAM, cleared by core reset and by a committed
       re-initialization. No stream, tap or step change while it is clear.
       The first used block only sets the reference energy.
     - ``core_reset``: core reset in mid-traffic, outputs compared with the
       model before and after.
   * - 4
     - Configuration crossing without an acknowledge. Back-to-back writes
       change the held data inside the core's capture window, and a fabric
       reset with the toggle at 1 looks like a request.
     - serious
     - ``APPLY`` loads a snapshot held until a four-phase handshake
       completes. Both sides re-arm on reset.
     - ``registers`` (back-to-back writes and ``APPLY``), ``fabric_reset``
       (fabric reset alone in mid-traffic, outputs unchanged).
   * - 5
     - Tap readback across a reset on one side. A core reset clears the
       acknowledge while a request waits, so the access ends OKAY with stale
       data. A short fabric reset leaves the acknowledge set.
     - serious
     - Four-phase handshake whose flops are also cleared by the other
       side's synchronized reset, ERROR on a core reset seen during the wait,
       no new request before the acknowledge falls.
     - ``taps`` (back-to-back readback), ``core_reset`` (readback during the
       reset and in the first cycles after it), ``fabric_reset``.
   * - 6
     - Configuration applied register by register. A change to 64QAM spans a
       block boundary in about one case in five, and that block runs with
       mixed tables.
     - serious
     - The whole set crosses once at ``APPLY``, goes to tile shadow
       registers and is committed by one strobe at a block boundary aligned
       with the sample pipeline.
     - ``format64``: format change in mid-traffic, outputs compared with the
       model on both sides of the commit.
   * - 7
     - AHB-Lite ports registered at the edge. The slave sees the address
       phase a cycle late and cannot drive ``ahb_hreadyout`` or a two-cycle
       ERROR in time.
     - serious
     - The address phase is decoded straight into the response flops. The
       1.37 ns left after the 1.1 ns input delay covers the route to TOP.
     - ``registers`` (back-to-back, ERROR and wait-state accesses); port
       budgets in the top's timing runs.
   * - 8
     - The tile outline misses 54%. The plan's 105 x 80 um is at 57% before
       scan, tree, repair and hold, and about 68% routed.
     - serious
     - The outline is sized from the placed, scanned area and utilization is
       measured on the routed tile.
     - The tile's first placement and the utilization check
       (``scripts/check_floorplan.tcl``).
   * - 9
     - The sample bus shares a channel with a tile bus: about 510 wires
       against 437 tracks of M4 and M6 in a 12 um channel.
     - serious
     - Each polarization's taps form one trunk on M7 that drops onto the pin
       groups, and the samples are split over the channel mouths by a track
       budget.
     - Track budget in :doc:`floorplan`; global route overflow of the top.
   * - 10
     - Identical tiles cannot reset to their own initial taps.
     - minor
     - Tile taps reset to zero and the top broadcasts the initial taps in
       the first cycle after reset.
     - Every run compares outputs from beat 0 on; ``core_reset``.
   * - 11
     - Gradient accumulators reused before the stream has left.
     - minor
     - An output register bank in each tile.
     - ``workload`` gradients through the outputs.
   * - 12
     - Roundings wrap: a tap accumulator at 511.5 LSB rounds to -512, and so
       does the FIR output.
     - minor
     - Both roundings saturate and the accumulator is clamped.
     - ``saturation``.
   * - 13
     - Input gaps bias the step: energy summed over a block with a 64-cycle
       gap falls by 25% and the step shrinks.
     - minor
     - The step compares the mean energy per valid record, and a block with
       none changes nothing.
     - ``gaps`` (single, long and block-crossing gaps).
   * - 14
     - The top grid feeds no top cells: TOP and the channels had only M7
       straps and the M8 and M9 mesh.
     - minor
     - Rails and M5 and M6 straps in TOP and the channels, counted in the
       track budgets.
     - The grid check of the top's placement database.

Second review
-------------

A second reading of the plan against the requirements raised four more
cases. Each now has a bench run that shows it, run on the RTL before and
after any change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - case
     - outcome
     - design and rule
     - covered by
   * - 15
     - A tap re-initialization in the middle of a write burst, after which
       the rest of the burst and a stream already leaving the output bank
       would bring errors of the diverged taps into the fresh taps.
     - already handled
     - The re-initialization is committed only at a block boundary. Its
       clear falls inside the burst of block b'-1, so that burst is never
       marked written, and it stops the stream of block b'-2 before its
       energy beat. Block b' is the first stream used, and it only sets the
       reference (specification, "Configuration").
     - ``reinit``: APPLY with ``REINIT`` at offsets 0 to 250 cycles into a
       block, outputs against the model and tap readback until the first
       update is due. Passed before any change.
   * - 16
     - An AHB read in the data phase of a write to the same register would
       return the old value.
     - already handled, one related fix
     - The read value is taken from ``ahb_hwdata`` when the read's address
       matches the write in its data phase. A CTRL read right after an
       accepted APPLY returned the old ``REINIT``; it now reads 0.
     - ``registers``: back-to-back write and read of the same and of
       another register, CTRL and WEIGHT fields, write-write-read.
   * - 17
     - An AHB transfer in the first two ``hclk`` cycles after ``hresetn``
       rises was answered OKAY and dropped, because the slave was still
       held by its synchronized reset.
     - fixed
     - The address phase is captured in flops that the synchronized reset
       does not hold, ``ahb_hreadyout`` stays low, and the transfer is
       carried out when the registers leave reset (interface, "Fabric
       reset"). An RTL assertion checks that a held transfer is completed.
     - ``fabric_reset``: reads, writes, ERROR and tap reads at the first,
       second and third edge after the rise, with ``ahb_hready`` from
       another slave. Failed on the old RTL, passes now.
   * - 18
     - A fabric reset during the core's shadow writes could commit a mixed
       ring table.
     - already handled, one related fix
     - The core copies the snapshot in one cycle and writes the tiles from
       that copy, so the fabric reset does not reach the transfer or its
       commit. A fabric reset that cuts the data phase of the ``APPLY``
       write no longer loads the snapshot. An apply dropped before the copy
       is dropped whole (specification, "Resets of one domain alone").
     - ``apply_reset``: a fabric reset at every word of the transfer and
       around it, each followed by outputs against the model, and a core
       reset after a dropped apply.

Review of the top floorplan change
----------------------------------

The top's floorplan was changed after run ``top-r3`` (tile outline for 54%,
the south leg's traffic split between H0 and H1, the sample split over the
west mouths, the clock pin at the foot of TOP, the passages' supply). The
changed plan (this repository's ``doc/floorplan.rst``) was reviewed in the
same way, from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - 100 and 108 sample pins on every third M4 track need 14.3 and
       15.4 um, more than the 11.88 um mouth, and the pin table still gave
       64 at each mouth.
     - serious
     - Sample pins on every second track (0.096 um): 107 pins take 10.2 um.
       Pin table rewritten.
     - ``floorplan.tcl`` places every pin or stops; the pin table in
       ``doc/floorplan.rst``.
   * - 20
     - The passages had no supply strap at all, so their rails were fed
       from up to 178 um away. M1 and M2 in parallel are about 28 ohm/um,
       not the 4 ohm for 140 um that the plan gave, so port registers at the
       west mouths and the new H0 registers would see tens of mV.
     - serious
     - First, each passage kept the M5 strap pairs nearest a few chosen x
       positions; sign-off ``ir`` on run ``top-r4`` then read 14.1% at clock
       buffers 30 um from a strap. Now the grid is the same in every
       channel, which the track budget allows. The clock pin is no longer at
       a west mouth.
     - sign-off ``ir`` on the top: 14.1% on ``top-r4``, 4.21% on
       ``top-r5`` with the whole grid, still over the 2.25% allowed (open in
       ``signoff/pending``).
   * - 21
     - Registers 15 um east of the notch's x are reached from TOP through
       H1 or over ``u_tile_y0`` and H0 at equal length, so the router may
       still load H1.
     - serious
     - The lower far tile's window, control, reset and gradient registers
       stand 15 um west of the notch's x, under TOP: from TOP they drop
       straight over ``u_tile_y0``, and to the far tile H0 is the only short
       way. The upper far tile's gradient registers stay at its pins.
     - ``track_budget.tcl`` on the placement and the global route overflow
       of run ``top-r4``.
   * - 22
     - The upper far tile's gradients were said to rise to H1, but its pins
       already face H1, and a station in H0 makes them fall and run back.
     - minor
     - Those registers stay at the tile's pins (see 21).
     - ``place.tcl``; placement of ``top-r4``.
   * - 23
     - The track budget table still showed the old routes and counts (Y
       taps unsplit in H1, 64 samples a mouth, H1 west of V0 at 90%, 202
       wires a tile, V0 at 11.988 um, H1 at the notch with 432 tracks).
     - serious
     - The planned table is replaced by the budget that ``track_budget.tcl``
       measures on the placed top, with each cut's tracks counted from the
       track grid less the supply.
     - ``make top-budget`` in the flow, which stops the run when a cut is
       over 85%; its table in ``doc/floorplan.rst``.
   * - 24
     - The placement section placed the tap registers at the old tap pin x
       and the tile registers within 47 um of their pins.
     - minor
     - Section rewritten for the stations and the split tap register.
     - ``doc/floorplan.rst``; placement log of ``top-r4``.
   * - 25
     - The clocking section gave the old tile clock pins, the old distances
       and a root at a west-edge pin.
     - minor
     - Rewritten with the new pins and the tree of ``cts.tcl``.
     - ``doc/floorplan.rst``; clock report of ``top-r4``.
   * - 26
     - The power section's strap pitches (11.952 and 13.120 um) are not a
       fourteenth and an eighth of the new tile pitches.
     - minor
     - ``pdn.tcl`` derives them from the tile pitches and snaps them to
       their tracks; the section gives the derived values.
     - ``pdn.log`` of ``top-r4``.
   * - 27
     - 5% OCV on about 900 ps of clock latency costs about 85 ps at SS
       across a tile boundary and about 50 ps of hold at FF, which the plan
       does not budget.
     - minor
     - The tree's root moves into TOP with a common trunk to the tile pins
       and the top's groups, which shortens the latency that OCV scales.
     - sign-off ``timing`` and flat timing of ``top-r4``.
   * - 28
     - About 31 um2 (0.2%) of the tile's core is left at 53.8% for the extra
       hold buffers of a 12 ps margin.
     - minor
     - Measured on the routed tile rather than sized ahead.
     - ``make check-metrics`` on run ``tile-r3``.
   * - 29
     - H3 is 11.88 um to the core edge but 12.42 um to the die edge.
     - minor
     - None: the plan measures every channel between tile and core edges,
       and the 0.54 um margin of the die lies outside the core.
     - ``make check-metrics`` (channel widths).
