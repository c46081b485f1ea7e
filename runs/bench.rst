Bench, coverage and mutants
===========================

``signoff run signoff/aeq.toml --only lock,design,bench,coverage,mutants -j 4``
on the RTL of commit ``469eaa8`` (L = 12) with the vectors of this commit.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - 14 of 14
   * - bench
     - ten runs pass, 1.6 s of Verilator run time together;
       ``bench_symbols_per_cycle`` = 4.0, ``bench_cycles`` = 10,795
   * - coverage
     - 100% of lines (806), 100% of branches (262)
   * - mutants
     - 28 of 30 drawn over all modules (bar 26), 16 of 20 in control logic
       (bar 14)

Survivors
---------

Before this commit the ``saturation`` run did not catch survivors 30 and 92,
so it now ends with two more blocks: ``STEP_MIN`` = ``STEP_MAX`` = 0xFF7F,
applied just before a block boundary, with full-scale gradients. A step of
0xFF7F holds the +2 Booth digit that mutant 30 drops in the step multiplier
(the output is wrong from cycle 3,438 on), and the early ``STEP_MAX`` load of
mutant 92 lets the step reach 0xFF7F one update too soon (wrong from cycle
3,181 on). These survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
   * - 13 (all)
     - clock inverted at the clock gate of ``u_tile_x0``'s active
       configuration set
     - not analysed; it may only move a clock edge, which a zero-delay
       simulation hides
   * - 24 (all)
     - error saturation ``value > 32767`` changed to ``> 32763`` in
       ``u_tile_x3``
     - not caught; it needs an error of exactly 32,764 to 32,767 in that
       tile, which no run produces
   * - 91 (control)
     - the tile's ``CLEAR`` request is not cleared at the commit
     - not observable at the ports, by reading of the RTL: the core writes
       address 31 before every commit
   * - 93 (control)
     - reset value of the tile's block-cycle counter, bit 1 inverted
     - not observable, by reading of the RTL: the first block mark (beat 0)
       sets the counter, and what is picked before it is never streamed
   * - 96 (control)
     - ``sram_active`` stuck at 1 in the SRAM 0 write select
     - not observable, by reading of the RTL: ``write_bank`` already masks
       it in every cycle after reset
   * - 98 (control)
     - no reset on the block-mark pipe of ``u_tile_x2``
     - not observable, by reading of the RTL: the stray mark makes that tile
       alone send one stream, and the tap update takes a stream only when all
       four lanes are valid together

The four control survivors were also run against 13 core resets of one to
three cycles near block boundaries, in a scratch bench, and none failed. No
formal proof was run for any of them.
