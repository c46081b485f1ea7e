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

Reset window, re-initialization and apply under a fabric reset
--------------------------------------------------------------

Four cases from the second review of the plan got directed tests. Two runs
are new, and ``registers`` and ``fabric_reset`` have new parts. The bench now
has twelve runs, 3.0 s of Verilator run time together on commit ``6d0d56d``
(``signoff run signoff/aeq.toml --only lock,design,bench``: lock 2 of 2,
design 14 of 14 and bench 16 of 16 pass, ``bench_symbols_per_cycle`` = 4.0).
On the same commit coverage is 100% of lines (895) and of branches (277),
and the mutants check catches 28 of 30 over all modules (bar 26) and 16 of 20
in control logic (bar 14). The survivors are of the kinds listed above: the
clock gate of ``u_tile_x0``'s active set, the error saturation constant, the
tile's ``CLEAR`` request, the block-cycle counter reset, ``sram_active`` and
the block-mark pipe reset.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ``reinit``
     - re-initialization against the gradient store
     - Eight re-initializations of diverged taps, with the ``APPLY`` at 0,
       40, 100, 150, 196, 240 and 250 core cycles after a block boundary and
       one in the block after another. Outputs are compared with the model
       throughout, and tap reads in the four blocks after each commit show
       the initial taps until beat 256(b'+3)+36 and new taps after it. The
       generator asserts both against the model before it writes the vectors.
   * - ``registers``
     - read in the data phase of a write
     - Write-read and write-write-read of ``STEP_MAX``, fields with stray
       upper bits (``WEIGHT``, ``CTRL``, ``STEP_MAX``), ``REINIT`` written 0
       while set, a read of another register, reads after writes that got
       ERROR, ``APPLY`` read as 0, and ``CTRL`` and ``STATUS`` read right
       after an accepted ``APPLY``.
   * - ``fabric_reset``
     - transfers while the registers leave a fabric reset
     - Writes, reads, an ERROR, a tap read and an ``APPLY`` whose address
       phase is at the first, second or third ``hclk`` edge after
       ``hresetn`` rises, five of them with ``ahb_hready`` held high by
       another slave. Wait states are checked exactly (2, 1 and 0), writes by
       a later read, the ``APPLY`` by its commit. In every run the bench also
       checks ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0 at each edge while
       ``hresetn`` is low.
   * - ``apply_reset``
     - fabric reset during the shadow writes
     - 46 ``APPLY`` writes of sets that differ in every shadow word, every
       third in 16QAM and three with ``REINIT``. Each is followed by a fabric
       reset of three cycles whose assertion lags the ``hclk`` edge, from
       9.80 to 32.30 core cycles after the start of the data phase in half
       cycle steps. The core sees it first with shadow word 2 to 20 on
       ``cfg_*``, in the drain cycles or after them. Each set must be
       committed whole at the block boundary of the timing rule, and
       ``APPLY_BUSY`` must read 0 after the reset. Two more fabric resets
       cut the data phase of an ``APPLY`` and follow it by one cycle, and a
       core reset after each shows which set the snapshot held.

The generator places the ``APPLY`` of every ``apply_reset`` trial at the same
phase of ``clk`` within four ``hclk`` cycles (eleven core cycles), so the half
cycle steps reach each shadow word in turn. A scratch copy of the testbench
that printed the internal write strobe showed the core first seeing the reset
at words 2, 3, 3, 4, 5, 5, 6, 6 and so on up to 25.

Results
^^^^^^^

Both RTL columns use the new vectors, built and run as ``signoff`` does.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of ``e867e1e``
     - with the ``aeq_regs`` reset-window change
   * - ``reinit``
     - pass
     - pass
   * - ``registers``
     - fail, 1 error
     - pass
   * - ``fabric_reset``
     - fail, stopped at 20 errors
     - pass
   * - ``apply_reset``
     - fail from cycle 15,493 (46 trials pass)
     - pass
   * - the other eight
     - pass
     - pass

The re-initialization and the apply under a fabric reset were right as built.
A commit clears the written flags in tile cycle 256b', which is inside the
write burst of block b'-1, so neither that block nor block b'-2 streams after
it. The core copies the snapshot in one cycle and the shadow writes use only
the copy, so a fabric reset seen during them changes nothing.

The slave lost every transfer whose address phase came at the first or
second edge after ``hresetn`` rose. It answered OKAY with no wait state while
its synchronized reset still held the registers, so writes and ERROR
responses vanished and reads returned 0:

.. code-block:: text

   ERROR 899563: op 14 at 010: 0 wait states
   ERROR 904563: op 16: read 010 returned 00000100, expected 00000055 (mask ffffffff)
   ERROR 1277063: op 45: read 018 returned 00000000, expected 00000040 (mask ffffffff)
   ERROR 3497063: op 84 at 000: response 0, expected 1

The new ``aeq_regs`` keeps such a transfer and carries it out at the third
edge with wait states (interface, Fabric reset). Two rules came with it, and
the old slave broke both. A read of ``CTRL`` right after an accepted
``APPLY`` returned ``REINIT`` = 1 (the ``registers`` error), and a fabric
reset inside the data phase of an ``APPLY`` still loaded the snapshot, so the
following core reset brought back a set that was never applied (the
``apply_reset`` errors from cycle 15,493).

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Each check was run once on a copy of the RTL with one fault put in, in a
scratch folder.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - the commit's clear does not void the running write burst
     - ``reinit`` (and ``workload``, ``taps``, ``apply_reset``)
   * - ``CLEAR`` never written to the tiles
     - ``reinit``, ``apply_reset`` (from cycle 1,882)
   * - the fabric reset stops the shadow write sequencer
     - ``apply_reset``
   * - shadow writes dropped while the core sees the fabric reset, commit
       kept
     - ``apply_reset`` (from cycle 1,370)
   * - no forwarding of the ``REINIT`` bit and of the ``WEIGHT`` field width
       into a read after a write
     - ``registers``, 2 errors, both in the new part

We also ran the model with one shadow word of a trial replaced by the word of
the set before. For every word from 2 to 19 there is a trial that meets that
word and whose outputs then change, from 548 to 3,620 beats after the commit.
A 16QAM trial cannot show the words that only 64QAM uses, and a lost
``CLEAR`` shows only in the three re-initializing trials.

Not checked
^^^^^^^^^^^

* The specification lets a fabric reset that falls after the first ``hclk``
  edge after the ``APPLY`` data phase, and before the copy (at most 7 core
  cycles after that data phase), either drop the apply or commit it. The
  bench keeps to the sure regions, so the core first sees the reset at shadow
  word 2. In a scratch run from 6.65 core cycles after the start of the data
  phase, the reset also met the cycle before the first shadow write and words
  0 and 1, and every set was committed whole.

Error saturation band and the tile survivors
--------------------------------------------

``signoff run signoff/aeq.toml --only bench,mutants -j 2`` was run on the RTL
of ``27e971a`` before and after a new part of the ``saturation`` run (folders
``build/mutants_work/run1`` and ``build/mutants_work/run2``). The draw on this
commit numbers three survivors of the table above differently: the error
saturation constant is now 25 (24 above), ``sram_active`` is 95 (96) and the
block-mark pipe reset is 97 (98). The numbers below are those of this draw.

.. list-table::
   :header-rows: 1

   * - check
     - before (``run1``)
     - after (``run2``)
   * - bench
     - 16 of 16, ``saturation`` 3,883 cycles
     - 16 of 16, ``saturation`` 5,403 cycles
   * - mutants, all modules
     - 28 of 30 (13 and 25 survive)
     - 29 of 30 (13 survives)
   * - mutants, control logic
     - 16 of 20 (91, 93, 95 and 97 survive)
     - 16 of 20 (the same four)

The twelve runs take 1.9 s of Verilator run time together in ``run2``. With
the new vectors ``signoff run signoff/aeq_tile.toml --only bench`` passes
(15 of 15), and coverage stays at 100% of lines (895) and of branches (277).

Errors next to the saturation bound
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutant 25 saturates the error of ``u_tile_x3`` from 32,764 instead of from
32,768, and no run made an error between those values. The ``saturation`` run
now ends with a re-initialization committed at block 16 with ``R2[0]`` =
41,086, both used edges at 0xFFFF, ``STEP_INIT`` = 0x800 and ``STEP_MIN`` =
0x40. Block 16 carries X samples of (127, 127) and no Y signal, block 17
carries (-127, -127), and the run ends 240 beats into block 19.

* With the initial taps every X tile sees y = (254, 254), so p = 8,064, d =
  33,022 and eI = eQ = (254 d + 128) >> 8 = 32,764 in block 16 and -32,764
  in block 17. The Y tiles see y = 0 and no error.
* The energies of both blocks are equal, so the update from block 17 keeps
  the step at 0x800 and moves the X taps by a large, unclamped amount.
* Mutant 25 changes the bound of eQ. Its tile then turns 32,764 into
  32,767 in block 16 only, which raises that block's energy by 3,008 of
  134,184,960. The update sees a fall, the step drops to 0x700 and the X
  taps move 1/8 less.

The generator asserts the errors of every picked X symbol in both blocks and
the unchanged step against the model before it writes the vectors. Mutant 25
then fails the run from cycle 4,954, the first output after the update
reaches the FIR at beat 256*19+36, with X symbols of 0x093 where 0x09F is
expected:

.. code-block:: text

   ERROR 4504095: cycle 4954: out_valid 1 out_data 1004010040100401004024c9324c9324c9324c93, expected 1 1004010040100401004027c9f27c9f27c9f27c9f

Survivors that the ports cannot show
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We traced tile x0 in every cycle of the twelve runs with a scratch copy of the
testbench, on the RTL and on copies of it with each change made by hand in
all eight tiles. The trace held the ring decision's error, the pick and FIFO
slot, the SRAM write selects, address and data, the written and armed flags,
``clear_request``, ``clear_flags``, ``sym_data`` and ``grad_data``.

.. list-table::
   :header-rows: 1

   * - mutant
     - what changes in the trace
     - what stays the same
   * - 13, inverted clock at the active-set gate of ``u_tile_x0``
     - 58 active-set loads after power-up come at the falling edge, 454 ps
       early; the error differs in 66 cycles, 62 of them for beat 256b'-1
       and 4 at a tile reset, with ``error_valid`` and the write selects
       low
     - SRAM writes, flags and ``grad_data`` in every cycle
   * - 91, ``CLEAR`` request kept at the commit (``u_tile_y0``)
     - ``clear_request`` in 36,163 cycles
     - ``clear_flags`` (51 commits with ``CLEAR``) and all after it
   * - 93, block-cycle counter reset to 2 (``u_tile_y3``)
     - one extra pick after each core reset, the FIFO slot by one from then
       on, and SRAM write data inside the partial burst after each reset
     - every burst that can be marked written, flags and ``grad_data``
   * - 95, ``sram_active`` stuck at 1 in the SRAM 0 write select
       (``u_tile_y1``)
     - nothing with the mutants check's seed; with ``+verilator+seed+5`` one
       write to SRAM 0 at address 36 in cycle 0, before the first reset edge
     - everything from the first reset edge on

Mutant 13. The ICG cell latches its enable while its clock input is low and
gates that input. With the input inverted it becomes a falling-edge gate. The
enable (the delayed commit or the reset) rises just after a rising edge, the
latch takes it in the high phase and the gated clock rises at the next
falling edge. The active registers therefore load half a cycle early, and
they load the same values, because the shadow set changes only at rising
edges. There is no
glitch or extra edge, because the latch only changes while the gated clock is
held low. The active set is read only by stage 3 of the ring decision, which
sees the new set one cycle early. So the symbol of beat 256b'-1 is decided
with the new set, besides those from beat 256b' on. That is the last beat of
a block, and the gradient store picks only beats 256b+4i, so its error is
never written. At a tile reset the defaults load half a cycle early too, and
the symbol concerned falls in the partial burst after the reset, which is
never streamed (in the traces its error comes while the write selects are
low). The commit always comes with a block mark and every block mark
resets the pick phase, so no input can place a picked symbol there. No test
at the ports can catch the mutant in a zero-delay simulation. In a netlist it
would show only in timing, as half-cycle paths into and out of the active
registers.

Mutant 91. ``clear_request`` reaches only ``clear_flags``, which is
``commit & clear_request``. The core's sequencer writes all 21 shadow words
before every commit, with address 31 last, and the commit waits for
``commit_ready``, which only the end of that sequence sets. A core reset
clears the sequencer, the window and transport registers cut off any write or
commit in flight, and the tile reset that follows two cycles later clears
``clear_request``. Every commit a tile sees is therefore preceded by a write
to address 31 since the last commit or reset, which sets the request to the
same value with or without the mutant.

Mutant 93. ``block_cycle`` only decides the picks, and each block mark sets it
to 0. The first mark after a reset is that of beat 0, so only the picks before
it move, by two cycles (one more pick after each reset in the traces). Their
records go to the partial burst that ends at tile cycle 12, which is never
marked written because reset clears ``burst_clean``. Each record takes its
window through ``slot_pipe``, which carries the FIFO slot of its own pick, so
the slot offset left by the extra pick does not change the window of any later
record.

Mutant 95. ``sram_active`` is 0 only in the cycle after an edge at which reset
was high, and that edge also set ``write_bank`` to 1. So ``~write_bank`` is 0
whenever ``sram_active`` is 0, and the write select is the same in every cycle
after the first reset edge. A stray write before that edge is overwritten
before SRAM 0 can stream, because reset clears the written flags and only a
whole burst sets one.

Not checked
^^^^^^^^^^^

* No formal proof was run for mutants 13, 91, 93 and 95. The scratch traces
  cover tile x0 with the change in all eight tiles, not the one instance that
  the mutants check changes.
* Mutant 97 (the block-mark pipe reset of ``u_tile_x2``) was not looked at
  again. Its reasoning is in the table at the top of this record.
