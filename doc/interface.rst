Interface
=========

This is what is seen at the ports of ``aeq`` and ``aeq_tile`` and in the
registers. The arithmetic and the beat timing behind it are in
:doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - west
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - async
     - west
     - core reset, active low
   * - ``in_valid``
     - in
     - clk
     - west
     - the beat on ``in_data`` is valid
   * - ``in_data[255:0]``
     - in
     - clk
     - west
     - eight X and eight Y samples, ``{Q[7:0], I[7:0]}``
   * - ``out_valid``
     - out
     - clk
     - notch inner corner
     - the beat on ``out_data`` is valid
   * - ``out_data[79:0]``
     - out
     - clk
     - notch west edge
     - four X symbols, ``{Q[9:0], I[9:0]}``
   * - ``out_data[159:80]``
     - out
     - clk
     - notch south edge
     - four Y symbols
   * - ``hclk``
     - in
     -
     - south
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - async
     - south
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - hclk
     - south
     - AHB-Lite slave outputs, each straight from a flop
   * - ``scan_en``, ``scan_in[4:0]``
     - in
     - shift
     - south
     - scan enable and chain inputs (0 to 3 core, 4 fabric)
   * - ``scan_out[4:0]``
     - out
     - shift
     - south
     - chain outputs, tied low in the RTL

Every top port but the AHB-Lite ones, the clocks and the scan ports is
registered by a top flop placed at its edge.

Tile ports
----------

All tile ports are on ``clk``. The eight tiles are the same netlist.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's reset pipeline
   * - ``win_valid``
     - in
     - the window belongs to a valid beat
   * - ``win_block``
     - in
     - the window is the first of a block (beat 256b)
   * - ``win_data[32N-1:0]``
     - in
     - the lane's X and Y window
   * - ``tap_load``
     - in
     - load ``tap_data`` into the working taps
   * - ``tap_data[40N-1:0]``
     - in
     - the polarization's 2N taps
   * - ``cfg_we``, ``cfg_addr[4:0]``, ``cfg_wdata[15:0]``
     - in
     - shadow register write
   * - ``cfg_commit``
     - in
     - commit the shadow set, with the window of beat 256b'
   * - ``sym_valid``
     - out
     - ``sym_data`` is valid
   * - ``sym_data[19:0]``
     - out
     - equalized symbol ``{Q[9:0], I[9:0]}``
   * - ``grad_valid``
     - out
     - ``grad_data`` holds a stream beat
   * - ``grad_data[48:0]``
     - out
     - error energy and count, then partial gradients
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - scan
   * - ``scan_out[3:0]``
     - out
     - scan, tied low in the RTL

Every tile input is registered at the tile edge and every tile output comes
from a flop. ``win_*``, ``cfg_commit`` and ``tap_*`` reach all tiles through
the same number of registers, so the tiles run in lock step.

Tile shadow addresses
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - shadow register
   * - 0 to 8
     - ``R2[0]`` to ``R2[8]``
   * - 9 to 16
     - ``EDGE[0]`` to ``EDGE[7]``
   * - 17
     - ``BAND``
   * - 18
     - ``WEIGHT`` (bits 7:0)
   * - 19
     - ``FORMAT`` (bit 0: 0 for 16QAM, 1 for 64QAM)
   * - 31
     - ``CLEAR`` (bit 0: clear both written flags at the commit)

Writes to other addresses are ignored. The active set changes only at
``cfg_commit``, for the symbol of the window that carries it and every later
one. ``CLEAR`` acts once, at that commit, and is then cleared.

AHB-Lite slave
--------------

The slave has a 12-bit address and a 32-bit data bus. It decodes the
address phase straight into its response flops, so a plain register access
has no wait state. Only word transfers (``ahb_hsize`` = 2) are supported.

* A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  are 1 at a rising edge of ``hclk``. IDLE and BUSY transfers get OKAY with
  no wait state and change nothing.
* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 in every cycle that is not
  the data phase of a transfer to this slave.
* ERROR is the usual two-cycle response: ``ahb_hreadyout`` low with
  ``ahb_hresp`` high, then both high. A transfer that gets ERROR changes
  nothing.
* A write takes ``ahb_hwdata`` in its data phase.
* A read returns the registers as every earlier transfer leaves them, also
  when its address phase falls in the data phase of the transfer before it.
  For this the slave forwards ``ahb_hwdata`` of a write into the read data.
  A read right after a write to the same register therefore returns the
  stored fields of the written value (``REINIT`` reads as set if it was set
  or is written 1). Right after an ``APPLY`` write, ``REINIT`` reads as 0 and
  ``APPLY_BUSY`` as the ``APPLY`` leaves it. A write that gets ERROR changes
  nothing, so a read right after it returns the old value.
* A read of the tap window inserts wait states until the core answers.

Fabric reset
^^^^^^^^^^^^

From the first rising edge of ``hclk`` at which ``hresetn`` is low until it
rises, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and the master keeps
``ahb_htrans`` at IDLE, as AHB-Lite requires. We number the
rising edges of ``hclk`` at which ``hresetn`` is high from 1. The release
passes a two-flop synchronizer, so the registers leave reset at edge 3.

A transfer whose address phase is taken at edge 1 or 2 is kept. The slave
holds its address phase, drives ``ahb_hreadyout`` low from the next cycle,
and carries the transfer out at edge 3 exactly as if it had been taken
there. A write takes ``ahb_hwdata`` of its data phase, a read returns the
register, and ERROR and tap reads follow their usual rules. No second
transfer can be taken meanwhile, because ``ahb_hready`` is low. A transfer
kept at edge 1 or 2 is dropped if ``hresetn`` falls again before edge 3.

.. list-table::
   :header-rows: 1

   * - address phase at edge
     - wait states of a read or write
     - data phase ends at edge
   * - 1
     - 2
     - 4
   * - 2
     - 1
     - 4
   * - 3 or later
     - 0
     - the next one

An ERROR response adds its usual second cycle to these, and a tap read
waits for the core from edge 3 on.

Registers
^^^^^^^^^

Reset values are the defaults. Addresses not listed, addresses whose bits
1:0 are not zero, writes to read-only registers and transfers of another size
get ERROR. Only the listed fields are stored, and other bits read as 0.
``APPLY`` reads as 0 with OKAY. ``CORE_IN_RESET`` reads 1 from at most 2
``clk`` plus 3 ``hclk`` cycles after ``rst_n`` falls, until at most 6 ``clk``
plus 3 ``hclk`` cycles after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4145_0100 + N
     - bits 7:0 are N
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``ADAPT_EN``, bit 1 ``REINIT``, bit 2 ``FORMAT`` (1 for 64QAM)
   * - 0x008
     - ``APPLY``
     - WO
     - 0
     - write with bit 0 set: take the snapshot and start the apply
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``APPLY_BUSY``, bit 1 ``CORE_IN_RESET``
   * - 0x010
     - ``BAND``
     - RW
     - 0x0000_0100
     - bits 15:0, 12 fractional bits
   * - 0x014
     - ``WEIGHT``
     - RW
     - 0x0000_0080
     - bits 7:0, a fraction of 256
   * - 0x018
     - ``STEP_MIN``
     - RW
     - 0x0000_0040
     - bits 15:0, 24 fractional bits
   * - 0x01C
     - ``STEP_MAX``
     - RW
     - 0x0000_FFFF
     - bits 15:0
   * - 0x020
     - ``STEP_INIT``
     - RW
     - 0x0000_1000
     - bits 15:0
   * - 0x040 + 4r
     - ``R2[r]``, r = 0..8
     - RW
     - see below
     - bits 15:0, 12 fractional bits
   * - 0x080 + 4i
     - ``EDGE[i]``, i = 0..7
     - RW
     - see below
     - bits 15:0, 12 fractional bits
   * - 0x100 + 4t
     - ``TAP[t]``, t = 0..4N-1
     - RO, wait states
     -
     - ``{sext16(Q), sext16(I)}`` of working tap t

The defaults are a 16QAM constellation with points at odd multiples of 0.25:
``R2`` = 512, 2560, 4608, 6144, 6144, 6144, 6144, 6144, 6144 and
``EDGE`` = 1536, 3584, 5376, 6144, 6144, 6144, 6144, 6144.

``TAP[t]`` for t < 2N is tap index t of polarization X, and ``TAP[2N + t]``
is tap index t of polarization Y (index order as in ``tap_data``).

Configuration apply
^^^^^^^^^^^^^^^^^^^

* ``REINIT`` is a request bit. It reads back as set until an ``APPLY`` takes
  the snapshot, which clears it. Writing 0 does not clear it.
* ``APPLY`` takes the snapshot of ``CTRL``, ``BAND``, ``WEIGHT``, the step
  registers, ``R2`` and ``EDGE`` and sets ``APPLY_BUSY``. ``APPLY_BUSY`` falls
  when the four-phase handshake is complete, which is after the commit.
* Every write to ``APPLY`` while ``APPLY_BUSY`` is set gets ERROR, whatever
  bit 0 holds, and changes nothing. Registers may be written at any time; a write after the snapshot
  waits for the next ``APPLY``.
* A register write and ``APPLY`` in back-to-back transfers: the snapshot
  holds the written value.
* After a core reset the core requests the applied set again.
  ``APPLY_BUSY`` reads 1 from the first read at which ``CORE_IN_RESET`` reads
  0 until that set is committed (normally at beat 256). If the fabric is in
  reset when the core leaves reset, ``APPLY_BUSY`` is set when the fabric
  leaves reset, and the set is committed at a block boundary after that.
  An ``APPLY`` in that time gets ERROR. The set brought back is the snapshot
  as it was taken, so a ``REINIT`` in it re-initializes again at that commit.
* An ``APPLY`` written while ``CORE_IN_RESET`` reads 1 is answered OKAY and takes
  the snapshot without setting ``APPLY_BUSY``. The core applies that snapshot
  when it leaves reset.
* At power-up ``hresetn`` must stay low for at least two ``hclk`` edges while
  the core is in reset, so that the snapshot takes its defaults.

Tap readback
^^^^^^^^^^^^

A read of ``TAP[t]`` raises a request with t. The core copies working tap t
into a hold register and acknowledges; the slave then returns it and drops
the request. The access ends when the data is returned, and a new request
waits until the acknowledge has fallen, so back-to-back tap reads take at
most 8 wait states each at the rated clocks.

* A tap read gets ERROR at once if ``CORE_IN_RESET`` reads 1 at its address
  phase, and ends with ERROR if ``CORE_IN_RESET`` rises before the data is
  returned. Otherwise it returns the working tap, which is the initial tap
  until the first update after a core reset.
* Working taps change only between blocks, so a read returns a tap of one
  update, but two reads may straddle an update. Software that needs a
  consistent set clears ``ADAPT_EN`` first.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read right after a write to the same register
     - the new value
   * - ``CTRL`` read right after ``APPLY``
     - ``REINIT`` reads as 0
   * - transfer at the first or second ``hclk`` edge after ``hresetn``
       rises
     - kept with wait states and carried out when the registers leave
       reset (see Fabric reset)
   * - ``APPLY`` while ``APPLY_BUSY``
     - ERROR, nothing changes
   * - register write while an apply is in flight
     - the register changes, the set in flight does not
   * - tap read while an apply is in flight
     - both proceed; the handshakes are separate
   * - ``REINIT`` written while set
     - stays set, one re-initialization
   * - core reset during ``APPLY_BUSY``
     - the apply is abandoned and ``APPLY_BUSY`` falls; the core requests
       the applied set when it leaves reset
   * - fabric reset during ``APPLY_BUSY``
     - registers return to defaults and ``APPLY_BUSY`` falls; the core
       commits the set if it has copied it, and otherwise drops the apply
       (:doc:`specification`, Resets of one domain alone)
