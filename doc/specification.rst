Calabar-AEQ specification
=========================

Calabar-AEQ is the 2x2 adaptive polarization demultiplexer of one 4.4 GBd
subcarrier of a metro coherent DSP. It takes four symbols per core cycle at
1.1 GHz, two samples per symbol per polarization, and returns four equalized
symbols per polarization. Its taps adapt by a radius-directed error once per
256-cycle update block. The kit is ASAP7.

The design has two levels. The top ``aeq`` holds the window distribution, the
tap update, the AHB-Lite registers and the clock-domain crossings. The
partition ``aeq_tile`` is hardened once and placed eight times. Each tile
serves one symbol lane (0 to 3) and one output polarization (X or Y).

``TAPS`` (written N below) is the number of taps of each complex FIR. It is 3.
The RTL accepts 3 to 5, and throughput does not depend on it. N was set from
the first synthesis of the tile, which gave 45,575 cells at N=3, 51,133 at N=4
and 57,398 at N=5; N=3 comes nearest the planned size (see
``runs/runs.rst``).

Ports, registers and the bus protocol are in :doc:`interface`. This document
gives the function, the arithmetic and the timing that the reference model
and the testbench check.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - logic
   * - core
     - ``clk``
     - 0.909 ns (1.1 GHz)
     - everything but the register block
   * - fabric
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB-Lite slave, register file, its half of the crossings
   * - scan shift
     - ``clk`` and ``hclk``
     - 10 ns (100 MHz) in mode ``shift``
     - every scan chain

The modes are ``func`` and ``shift``. In ``shift`` the enable ``scan_en`` is 1
and both clock ports carry the 100 MHz shift clock. A chain never mixes the
two domains.

Both resets (``rst_n`` for the core, ``hresetn`` for the fabric) are active
low and asynchronous at the pins. Each goes through a two-flop synchronizer.
Every other flop is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset.

* Core. The synchronized reset is registered once more in the top (the core
  reset register), and every top register is reset from it. The sample port
  captures its first beat, beat 0, at the fourth rising edge of ``clk`` at
  which ``rst_n`` is high. From that reset register the reset is pipelined to
  the eight tiles with equal depth, so all tiles leave reset on the same
  cycle and before the first taps reach them.
* Fabric. The synchronized reset clears the slave and the registers, which
  leave reset at the third rising edge of ``hclk`` at which ``hresetn`` is
  high. A transfer that comes earlier waits for them (see Resets of one
  domain alone).

Beats and blocks
----------------

Cycles are counted at the sample port. Beat n is the beat that the sample
port register captures at the n-th rising edge after beat 0, whether
``in_valid`` is set or not. An update block is 256 beats: block b holds beats
256b to 256b+255. Blocks are counted from every core reset. All timing below
is given in beats, so that the model needs no other clock.

Sample format and windows
-------------------------

* An input beat is ``in_valid`` and ``in_data[255:0]``. Bits ``16*i +: 16``
  hold X sample i (i = 0..7, oldest first) and bits ``128 + 16*i +: 16`` hold
  Y sample i. A sample is ``{Q[7:0], I[7:0]}``, two's complement with 7
  fractional bits. Symbol k of the beat sits at samples 2k and 2k+1.
* The window of lane k holds, for each polarization, the N samples ending at
  sample 2k+1, newest first: window sample j is sample 2k+1-j. A negative
  index m means sample 8+m of the last valid beat before this one. Lane 0
  takes N-2 samples from that beat.
* Windows are formed for every beat, valid or not. The last-valid-beat
  register is loaded only by valid beats and is cleared by core reset, so the
  overlap always comes from the last valid beat.
* A tile's window is ``win_data[32N-1:0]``. X window sample j is at bits
  ``16*j +: 16`` and Y window sample j at bits ``16*N + 16*j +: 16``.
  Lane k's window goes to the X tile and the Y tile of lane k.

Taps and the FIR
----------------

A tap is ``{Q[9:0], I[9:0]}``, two's complement with 8 fractional bits (1.0
is 256). The tile of output polarization p uses the taps h_pX[j] and h_pY[j],
j = 0..N-1. In ``tap_data[40N-1:0]`` tap h_pX[j] is at bits ``20*j +: 20``
and h_pY[j] at ``20*N + 20*j +: 20``. We call position s = j for h_pX[j] and
s = N + j for h_pY[j] the tap index; the gradient stream uses the same order.

For window samples x_X[j] and x_Y[j] the tile computes

* ``accI = sum_j (hI*xI - hQ*xQ)`` over both FIRs, 15 fractional bits,
* ``accQ = sum_j (hI*xQ + hQ*xI)``,
* ``yI = sat10((accI + 64) >>> 7)`` and ``yQ`` alike, 8 fractional bits.

``>>>`` is an arithmetic shift (floor). ``satW`` saturates to the range of a
W-bit two's complement number. The sums are exact: they need 23 bits at N=5.

The initial taps are a centre spike: h_XX[1] = h_YY[1] = 256 + 0j, every
other tap 0. Sample 2k is the on-time sample of symbol k, hence index 1.

Output
------

* An output beat is ``out_valid`` and ``out_data[159:0]``. Bits ``20*k +: 20``
  hold X symbol k and bits ``80 + 20*k +: 20`` hold Y symbol k, each
  ``{Q[9:0], I[9:0]}`` with 8 fractional bits.
* The output of beat n leaves the output port register at the eleventh rising
  edge after beat n was captured. The latency is fixed and no port has
  backpressure.
* ``out_valid`` of beat n is ``in_valid`` of beat n, once the tiles hold
  taps. After a core reset the initial taps reach every FIR in time for
  beat 0, so ``out_valid`` follows ``in_valid`` from beat 0 on.
* ``out_data`` is the FIR result in every cycle, valid or not, from the
  output of beat 0 on. Before that it is 0.

Ring decision and weighted error
--------------------------------

For each symbol y = (yI, yQ) of a tile:

1. ``p = (yI*yI + yQ*yQ) >> 4``, unsigned, 16 bits, 12 fractional bits.
2. With ``R`` rings (3 for 16QAM, 9 for 64QAM) and the ring edges
   ``EDGE[i]`` (16 bits unsigned, 12 fractional bits), the ring index is
   ``r = count of i < R-1 with p >= EDGE[i]``. Edges are programmed in
   ascending order; the rule is defined for any order.
3. ``d = R2[r] - p``, 17 bits signed, where ``R2[r]`` is the programmed
   radius squared of ring r (16 bits unsigned, 12 fractional bits).
4. The symbol is in a weight band when, for some i < R-1,
   ``p + BAND > EDGE[i]`` and ``p < EDGE[i] + BAND``, in 17-bit unsigned
   arithmetic. The weight factor ``wf`` is then ``WEIGHT`` (8 bits, a fraction
   of 256), and otherwise 256.
5. ``dw = (d * wf) >>> 8``, 17 bits signed.
6. ``eI = sat16((yI * dw + 128) >>> 8)`` and ``eQ`` alike, with 12 fractional
   bits. This is the weighted error ``e = y (R^2 - |y|^2) w``.

The window-to-error latency L is 12: the error of the window that a tile
registers in cycle t is registered in cycle t+12. The FIR takes five stages,
so the symbol is in the tile output register in cycle t+5, and the decision
takes seven (two for p; r; d and wf; dw; two for e). At SS and 0.63 V an
ASAP7 stage holds about twenty gates, so every multiplier is split over two
stages.

Gradient store
--------------

* Every tile picks beats 256b + 4i, i = 0..63, so one symbol in four and 64
  records a block. Record i holds the pick's window, its weighted error and a
  valid flag, which is the symbol's ``sym_valid``.
* A record is four 64-bit words: word 0 is ``{31'b0, valid, eQ, eI}`` and
  words 1 to 3 hold ``win_data`` from bit 0 up, padded with zeros. Record i
  takes addresses 4i to 4i+3.
* Windows wait in a FIFO of ceil((L+2)/4) = 4 entries until their errors are
  ready. Counting in tile cycles, where the tile registers the window of beat
  n in its cycle n, word w of record i is written at cycle 256b + 4i + 13 + w.
* Block b goes to SRAM ``b mod 2``. Its write burst takes cycles 256b+13 to
  256b+268. The SRAM written in block b is read one word per cycle, address
  r at cycle 256(b+1) + 13 + r, so its reads end at cycle 256(b+2)+12 and the
  next write burst to it starts at cycle 256(b+2)+13. No SRAM is read and
  written in one cycle. The tile carries the block mark of each window down
  its error pipeline to switch the SRAM roles on that delayed boundary.
* Each SRAM has a written flag. It is set at the end of a write burst if no
  clear came in any cycle of the burst (256b+13 to 256b+268 for block b).
  Core reset and a committed tap re-initialization clear both flags. The
  first burst end after a core reset, in tile cycle 12, closes a partial
  burst, which is not marked written.

Gradient engine
---------------

For the valid records of block b the engine accumulates, for each tap index
s with window sample x = x_X[s] (s < N) or x_Y[s-N],

* ``gI[s] = sum (eI*xI + eQ*xQ)`` and ``gQ[s] = sum (eQ*xI - eI*xQ)``, the
  sum of e times the conjugate sample, 19 fractional bits in 32-bit
  accumulators,
* the error energy ``E = sum ((eI*eI + eQ*eQ) >> 12)``, 26 bits unsigned,
* the count ``C`` of valid records, 0 to 64.

After the last record the results move to an output bank, so the next block
can accumulate while they stream.

The stream of block b is sent only if the SRAM's written flag was set when its
reads began and no clear came since. It leaves the tile output register as
follows (``grad_data`` is 49 bits, 0 when ``grad_valid`` is low):

.. list-table::
   :header-rows: 1

   * - tile cycle
     - ``grad_valid``
     - ``grad_data``
   * - 256(b+2)+19
     - 1
     - ``{1'b1, 15'b0, C[6:0], E[25:0]}``
   * - 256(b+2)+20, +21
     - 0
     - 0
   * - 256(b+2)+22+s, s = 0..2N-1
     - 1
     - ``{1'b0, gQ[s] >>> 8, gI[s] >>> 8}``, 24 bits each

The last partial gradient leaves the tile in cycle 256(b+2)+21+2N.

Tap update
----------

The top holds, per output polarization, a full-precision tap accumulator of
24 bits for each component of each tap, with 22 fractional bits. Its tap is
``sat10((acc + 8192) >>> 14)``. At reset and at re-initialization each
accumulator is the initial tap shifted left by 14.

For a stream that is used (see below):

* ``Esum`` and ``Csum`` are the sums of the four tiles' E and C.
* ``G[s] = sum of the four tiles' 24-bit partial gradients``, 26 bits.
* ``delta = (G * STEP) >>> 13`` for each component, where STEP is the
  polarization's step (16 bits unsigned, 24 fractional bits).
* ``acc = clamp(acc + delta, -2^23, 2^23 - 1)``.
* The working taps of all eight tiles change together. The loop from the last
  partial gradient leaving a tile to the new taps in every FIR takes 9 core
  cycles against the limit of 10:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - last partial gradient in the tile output register
   * - 1
     - transport register in a channel
   * - 2
     - top input register, four tiles aligned
   * - 3
     - sum of four tiles
   * - 4
     - step multiply
   * - 5
     - accumulate and round
   * - 6
     - broadcast register
   * - 7
     - transport register in a channel
   * - 8
     - tile tap input register
   * - 9
     - working tap registers in every FIR

In beats, the taps from block b are used by the FIR from beat
256(b+2) + 30 + 2N on (beat 256b+548 at N=3).

Step rule
---------

Each polarization has a step STEP, a reference energy per record (held as
``Eref`` and ``Cref``) and a flag saying that the reference is valid.

* A stream is used only when ``ADAPT_EN`` is set and ``Csum`` is not 0.
  Otherwise it changes nothing at all.
* The first used stream after a core reset or a re-initialization only sets
  the reference: ``Eref = Esum``, ``Cref = Csum``, and marks it valid. The
  taps and the step stay.
* Each later used stream compares the mean energies by cross products:
  the energy rose if ``Esum*Cref > Eref*Csum`` and fell if it is less.
  On a rise ``STEP = min(STEP_MAX, STEP + (STEP >> 3) + 1)``, on a fall
  ``STEP = max(STEP_MIN, STEP - (STEP >> 3))``, and otherwise it stays. The
  arithmetic is done in 17 bits before the limit. Then the reference becomes
  ``Esum``, ``Csum``, and the taps are updated with the new step.

In a steady channel rises and falls of the block energy come about equally
often. A rise multiplies the step by about 1.125 and a fall by 0.875, so the
step settles at ``STEP_MIN``, and ``STEP_MIN`` sets the polarization rotation
that the taps follow. At an SNR of 35 dB for DP-16QAM and 43 dB for DP-64QAM,
the default follows 0.00005 and 0.00003 rad per block (0.2 and 0.13 krad/s),
and ``STEP_MIN`` 0x1000 follows 0.002 and 0.0005 rad per block (9 and
2 krad/s). Above 0x1000 the taps at times lose even a steady polarization.

This is the gain adaptation of "Filtros digitais para recepção coerente em
112 Gb/s ...", section 3.4.3, with the radius-directed error in place of the
constant-modulus one, applied once per block to the mean error energy.
Comparing means rather than sums keeps input gaps from biasing the step.

Configuration
-------------

The register set is in :doc:`interface`. Writing ``APPLY`` copies the set into
a snapshot, which crosses to the core by a four-phase request and acknowledge
handshake. The core copies the snapshot once, writes the tile part to the tile
shadow registers over ``cfg_*``, and then commits the whole set at the next
block boundary.

* Commit. The set is committed at beat 256b' (the first beat of block b'),
  the first block boundary after the shadow writes end. From beat 256b' on,
  every symbol's ring decision uses the new set, and the top uses the new step
  limits and ``ADAPT_EN``. No symbol sees a mixed table.
* Timing. Core cycles are counted as rising edges of ``clk`` after the
  rising edge of ``hclk`` that ends the data phase of the ``APPLY`` write.
  The commit is ready between 20 and 48 core cycles after that edge. The commit block is therefore known whenever
  no block boundary falls between 20 and 48 core cycles after that data
  phase: the set is committed at the first boundary after it.
* The stream of block b reaches the top during block b+2 and uses the
  ``ADAPT_EN`` and step limits committed at or before beat 256(b+2).
* Re-initialization. When the committed set has ``REINIT``, the tile taps
  become the initial taps from beat 256b' on, both written flags of every
  tile are cleared at that beat, the accumulators are reloaded, the step is
  set to ``STEP_INIT`` and the reference is marked invalid. The clear comes
  in tile cycle 256b', while block b'-2 is being read and block b'-1 is
  being written, and before the burst of block b' starts. Therefore:

  * the stream of block b'-2, which would arrive in block b', is not sent,
  * block b'-1 is not marked written, so no stream arrives in block b'+1,
  * block b', the first one computed with the initial taps and the new set,
    streams in block b'+2. Being the first used stream, it only sets the
    reference, and the taps change again from the stream of block b'+1 on.

  No record computed before the commit reaches the taps after it.
* After a core reset the core runs with the default set and the step at the
  default ``STEP_INIT``. It then requests the applied set again; this commit,
  normally at beat 256, also loads the step from ``STEP_INIT``.

Resets of one domain alone
--------------------------

Core reset alone:

* The datapath, the tile taps (to zero), both written flags and every
  pipeline register are cleared. The fabric registers keep their contents.
* Block 0 is the first block that can be marked written. No stream arrives
  in block 1, and the stream of block 0 arrives in block 2, where it only
  sets the reference.
* In the first cycle after the core reset register releases, the top
  broadcasts the initial taps with ``tap_load``, so they are used from beat 0.
* The sample port ignores beats while the core is in reset. ``out_valid`` is
  low.
* A tap read gets ERROR at once if ``CORE_IN_RESET`` reads 1 at its address
  phase, and ends with ERROR if ``CORE_IN_RESET`` rises before the data is
  returned. Otherwise it returns the working tap, which is the initial tap
  until the first update after a core reset. An ``APPLY`` that was being
  handled is abandoned and the core requests the applied set again when it
  leaves reset. The core takes a request only once the fabric has seen its
  reset, so an abandoned request is never taken, even when it reaches the
  core after a short reset has ended.

Fabric reset alone:

* The registers return to their defaults. The snapshot is kept, so a later
  core reset brings back the set of the last ``APPLY`` write that completed.
  That is the set the core had, unless the fabric reset dropped that apply
  (below). Both domains count as in reset when ``hresetn`` is low at a
  rising edge of ``hclk`` at which ``CORE_IN_RESET`` reads 1. The snapshot
  then returns to the defaults.
* From the first rising edge of ``hclk`` at which ``hresetn`` is low until
  it rises, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and the slave
  takes nothing. A transfer whose address phase comes at the first or
  second rising edge of ``hclk`` at which ``hresetn`` is high, while the
  registers are still held by the synchronized reset, is kept. Its data
  phase is extended with ``ahb_hreadyout`` low until the registers leave
  reset, and it is then carried out normally (a write takes effect, a read
  returns data, OKAY, and ERROR where it is due). A kept transfer is dropped
  if ``hresetn`` falls again before the third such edge. :doc:`interface`
  gives the wait states.
* The core keeps the set it last applied until software writes ``APPLY``
  again.
* An apply whose set the core has copied is committed. The core copies the
  snapshot in one cycle when it takes the request, at most 7 core cycles
  after the data phase of the ``APPLY`` write, and the shadow writes and the
  commit use only that copy. The fabric reset therefore does not reach them.
  ``APPLY_BUSY`` reads 0 after the reset although the commit may still be
  ahead, and the core takes no new request until that commit is done.
* An apply whose request the core has not taken is dropped whole. This is
  certain when ``hresetn`` falls before the first rising edge of ``hclk``
  after the data phase of the ``APPLY`` write. Between that edge and the
  copy either outcome can occur. After a dropped apply the core keeps its
  earlier set, while the snapshot holds the dropped one and a later core
  reset brings it back.
  Software that sees a fabric reset writes ``APPLY`` again. A fabric reset
  that cuts the data phase of the ``APPLY`` write leaves the snapshot as it
  was.
* Both handshakes re-arm. Each side's handshake flops are also cleared by the
  other side's synchronized reset, so a reset on one side is never taken as a
  request or an acknowledge.

Scan
----

Scan is mux-D with the ASAP7 scan flops, swapped in after synthesis by the
project's own script and stitched by location. Each tile has four chains. The
top joins them through all eight tiles into four core chains and adds one
fabric chain. In the RTL the scan outputs are tied low and the scan inputs
are unused. Clock gates are ICG wrappers whose test enable is ``scan_en``.
No chain ends on a synchronizer's first stage.
