Freeland-CRB interface
======================

This note gives what is seen at the ports and registers of ``crb_top`` and of
the partition ``crb_part``. The arithmetic, the row schedule and the reset
rules are in the specification (``doc/spec.rst``). It describes release 1.5.
Earlier releases differ as listed in `Changes in release 1.5`_,
`Changes in release 1.4`_ and `Changes in release 1.3`_.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 70 MHz, edge-aligned with ``clk_core``
   * - ``clk_scan``
     - in
     - 1
     -
     - scan clock, 25 MHz, used when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     -
     - core domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - configuration domain reset, active low
   * - ``s_axi_*``
     - 
     -
     - ``clk_cfg``
     - AXI4-Lite slave, 16-bit address, 32-bit data (below)
   * - ``row_sync``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse: start a conversion and a readout
   * - ``row_first``
     - in
     - 1
     - ``clk_core``
     - with ``row_sync``: first row of a frame
   * - ``col_req``
     - out
     - 4
     - ``clk_core``
     - bit p: partition p requests a column pair
   * - ``col_sel``
     - out
     - 32
     - ``clk_core``
     - bits [8p+7:8p]: pair index k of partition p
   * - ``col_valid``
     - in
     - 4
     - ``clk_core``
     - bit p: the array's answer to partition p is on ``col_data``
   * - ``col_data``
     - in
     - 208
     - ``clk_core``
     - bits [52p+51:52p]: decisions for partition p (below)
   * - ``dither_sign``
     - out
     - 4
     - ``clk_core``
     - bit p: dither sign for the next conversion (1 = +)
   * - ``pix_valid``
     - out
     - 1
     - ``clk_core``
     - ``pix_data`` holds a data word
   * - ``pix_crc``
     - out
     - 1
     - ``clk_core``
     - ``pix_data`` holds the line's CRC word
   * - ``pix_first``
     - out
     - 1
     - ``clk_core``
     - word 0 of the first line of a frame
   * - ``pix_data``
     - out
     - 96
     - ``clk_core``
     - eight pixels, or the CRC in [15:0]
   * - ``test_mode``
     - in
     - 1
     -
     - scan clock and raw resets selected
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk_scan``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_scan``
     - scan chain outputs; in functional mode each follows the last flop of
       its chain and carries no function

Each partition's 52 bits of ``col_data`` are:

.. list-table::
   :header-rows: 1

   * - bits (within the partition's slice)
     - content
   * - [12:0]
     - even column, reset conversion, d[12:0]
   * - [25:13]
     - even column, signal conversion
   * - [38:26]
     - odd column, reset conversion
   * - [51:39]
     - odd column, signal conversion

``pix_valid``, ``pix_crc``, ``pix_first`` and ``pix_data`` are 0 in every cycle
that carries no word. ``col_sel`` is 0 when ``col_req`` is 0.

AXI4-Lite
~~~~~~~~~

The slave has the signals ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. It handles one read and one write at a
time. ``s_axi_wstrb`` is ignored (every write is a whole word). Addresses are
byte addresses, and the two low bits are ignored.

.. list-table::
   :header-rows: 1

   * - addresses
     - content
     - response
   * - 0x0000 to 0x001F
     - registers
     - OKAY. A write to a read-only register changes nothing.
   * - 0x4000 to 0x7FFF
     - coefficient window
     - OKAY, or SLVERR in the cases of `Coefficient access`_
   * - 0x0020 to 0x3FFF, 0x8000 to 0xFFFF
     - no register
     - SLVERR. A read returns 0 and a write changes nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x43524204
     - [31:8] block identifier 0x435242, [7:0] layout revision (0x04)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x000000F0
     - [0] ``run``, [1] ``cal_en``, [7:4] ``mask`` (bit p enables partition p)
   * - 0x0008
     - ``WINDOW``
     - RW
     - 0x043F0000
     - [10:0] ``first_row``, [26:16] ``last_row``
   * - 0x000C
     - ``DITHER``
     - RW
     - 0x00000000
     - [7:0] amplitude D in quarter LSB
   * - 0x0010
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``overrun``, [7:4] ``col_err`` (bit p), sticky; write 1 to clear
   * - 0x0014
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] ``start`` (write 1; reads 0), [1] ``busy`` (RO), [2] ``done``
       (RO, sticky until the next start)
   * - 0x0018
     - ``BIST_FAIL``
     - RO
     - 0
     - bit 4p+m: fail of partition p's macro m (0 even coefficient, 1 odd
       coefficient, 2 even history, 3 odd history)
   * - 0x001C
     - ``ROW``
     - RO
     - 0
     - [10:0] row number R, [21:16] calibration counter n
   * - 0x4000 + 8c
     - ``COEF_LO[c]``
     - RW
     - 
     - column c (0 to 2047), coefficient bits [31:0]
   * - 0x4004 + 8c
     - ``COEF_HI[c]``
     - RW
     - 
     - column c, coefficient bits [63:32]

Bits outside the listed fields read 0 and ignore writes. The reset column
gives the value after the reset that clears the field (*Freeland-CRB
specification*, section Resets). The counter n advances, and ``ROW`` shows
it, at the ``row_sync`` that starts a calibrating row, after that row's phase
is taken.

Column c lies in partition c / 512, bank (c mod 512) mod 2, address
((c mod 512) / 2).

Coefficient access
~~~~~~~~~~~~~~~~~~

A read of ``COEF_LO[c]`` reads all 64 bits of column c from its bank, returns
bits [31:0] and keeps bits [63:32] in a hold register. A ``COEF_LO`` read
answered SLVERR leaves the hold register unchanged. A read of any ``COEF_HI``
returns the hold register without an SRAM access. A write of ``COEF_LO[c]``
only stages its data (OKAY at once). A write of ``COEF_HI[c]`` writes
{written data, staged data} to column c in one SRAM write. The staged and hold
registers reset to 0 with ``rst_cfg_n``. So a coefficient is never seen or
written torn, as long as software pairs the accesses.

While BIST runs, a ``COEF_LO`` read and a ``COEF_HI`` write complete with
SLVERR and touch no SRAM. A ``COEF_LO`` write stages its data and a
``COEF_HI`` read returns the hold register, both with OKAY.

An access that a core reset meets before its response reaches the
configuration side completes with SLVERR. If it was a ``COEF_HI`` write
already handed to the core domain, the word may have landed, whole, before the
core logic entered reset.

Between the domains
~~~~~~~~~~~~~~~~~~~

A ``CTRL``, ``WINDOW`` or ``DITHER`` write applies to every ``row_sync``
sampled at or after the ``clk_cfg`` edge of its handshake, at which
``s_axi_bvalid`` rises. A read returns the core-domain fields as they stand
just before its address handshake, so a core event shows in ``STATUS``,
``ROW`` or ``BIST_CTRL`` if it comes at least this many ``clk_core`` edges
before that handshake:

.. list-table::
   :header-rows: 1

   * - fields
     - event, at the edge that
     - edges before
   * - R and n (``ROW``), ``overrun`` (``STATUS``)
     - samples ``row_sync``
     - 2
   * - ``col_err`` bit p (``STATUS``)
     - samples ``col_valid[p]`` at 0 for an expected answer
     - 4
   * - ``busy`` and ``done`` (``BIST_CTRL``)
     - changes them
     - 1

``busy`` rises at the edge after the handshake of the write that starts BIST,
so a read whose handshake comes at a later ``clk_cfg`` edge returns it as 1.

Partition ports
---------------

Every functional north pin is registered on both sides, with no logic between
register and pin. ``rst_n`` is registered on both sides too, but the top's
test-mode bypass multiplexer sits between its register and the pin.
``clk_core``, ``test_mode``, ``scan_en`` and the scan pins are not registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - north
     - partition clock from its tap gate, through a buffer beside the pin
       (edge at most 0.15 ns slow and 0.09 ns fast, as the partition's
       timing view assumes)
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset from a register in the top's tap region, which samples the
       third stage of the top's synchronizer. The partition's reset register
       takes it. In ``test_mode`` it is the raw ``rst_core_n`` and drives the
       registers directly.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - north
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - north
     - two scan chains
   * - ``col_req``, ``col_sel``
     - out
     - 1, 8
     - south
     - as at the top, for this partition
   * - ``col_valid``, ``col_data``
     - in
     - 1, 52
     - south
     - as at the top, for this partition
   * - ``dither_sign``
     - out
     - 1
     - south
     - register of ``row_dither``
   * - ``row_start``
     - in
     - 1
     - north
     - one-cycle pulse; row cycle 0 is the cycle after the one in which the
       partition's input register holds it
   * - ``row_cal``, ``row_phase``, ``row_sign``
     - in
     - 1, 3, 1
     - north
     - with ``row_start``: calibrate, phase, sign s of the row (1 = +)
   * - ``row_dither``
     - in
     - 1
     - north
     - level: sign for ``dither_sign``
   * - ``row_amp``
     - in
     - 8
     - north
     - level: dither amplitude D
   * - ``row_error``
     - out
     - 1
     - north
     - one-cycle pulse: an expected ``col_valid`` was 0
   * - ``pix_valid``, ``pix_data``
     - out
     - 1, 24
     - north
     - pair output at row cycle t+8; [11:0] even, [23:12] odd; 0 when not
       valid
   * - ``coef_req``
     - in
     - 1
     - north
     - one-cycle pulse: a coefficient access, with the fields below; the top
       sends the next only after ``coef_done``
   * - ``coef_write``, ``coef_addr``, ``coef_wdata``
     - in
     - 1, 9, 64
     - north
     - write (1) or read; local column (bit 0 bank, [8:1] pair); write data
   * - ``coef_done``, ``coef_rdata``
     - out
     - 1, 64
     - north
     - one-cycle pulse when the access is done; read data with it
   * - ``bist_en``
     - in
     - 1
     - north
     - level: all four macros in BIST mode
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 1, 8, 1
     - north
     - one march operation per cycle, on all four macros; the word is all
       ``bist_data``
   * - ``bist_check``, ``bist_expect``
     - in
     - 1, 1
     - north
     - with a read operation: compare its data with all ``bist_expect``
   * - ``bist_clear``
     - in
     - 1
     - north
     - clear the fail bits
   * - ``bist_fail``
     - out
     - 4
     - north
     - sticky fail bit of macro m (numbered as in ``BIST_FAIL``)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - coefficient access and LMS write-back for the same bank slot
     - the access takes the slot, the write-back is dropped
   * - coefficient write to a column whose write-back is in flight or queued
     - the write-back is cancelled; the written word stays
   * - coefficient access and a conversion read of the same column
     - the conversion uses the old word if its read is issued before the
       access's slot, else the new word
   * - access to a masked or stopped partition, in blanking, before the first
       row
     - completes; the tap gate opens for it
   * - coefficient or BIST access (``COEF_LO``, ``COEF_HI``, ``BIST_CTRL``,
       ``BIST_FAIL``) around a core reset
     - not accepted (ready low) from the first ``clk_cfg`` edge after the
       second rising ``clk_core`` edge after ``rst_core_n`` falls, until the
       core logic has left reset. It then waits and completes after the
       reset. An access whose ready was raised before that edge completes its
       handshake at the next ``clk_cfg`` edge, at the latest on the fourth
       ``clk_core`` edge after the fall, one edge before the core logic
       enters reset. No handshake comes at or after that entry edge. An
       access already accepted keeps its response if that response reached
       the configuration side by the edge at which the core logic entered
       reset. Otherwise it completes with SLVERR, and its word is either
       written whole or not at all.
   * - access to an address that holds no register, during a core reset alone
     - accepted and answered with SLVERR, read data 0 and nothing written,
       because the register file is in the configuration domain
   * - access to an address that holds no register, during a configuration
       reset
     - not accepted (ready low), like every other access
   * - the two halves of a coefficient word
     - read as one 64-bit word at the low-word read; written as one at the
       high-word write
   * - BIST start during readout (``run`` 1, or a row in progress, which holds
       off a start whose ``BIST_CTRL`` write handshake comes up to the edge
       that ends row cycle 300)
     - ignored with OKAY; ``busy`` stays 0 and ``done`` does not change
   * - BIST start while BIST runs
     - ignored with OKAY; ``done`` does not change
   * - coefficient access during BIST
     - ``COEF_LO`` read or ``COEF_HI`` write: SLVERR, no SRAM access.
       ``COEF_LO`` write: staged, OKAY. ``COEF_HI`` read: hold register,
       OKAY.
   * - ``row_sync`` during a row
     - ignored, ``overrun`` set; R and the dither sign still advance and
       hist_valid is cleared
   * - ``CTRL`` or ``WINDOW`` written in mid-frame
     - takes effect at the next ``row_sync``, as `Between the domains`_ gives
   * - W1C of a ``STATUS`` bit and the core event that sets it
     - the bit reads 1 if the event comes in the cycle of the clear or later,
       which is a ``row_sync`` sampled at the clear's handshake edge or later
       for ``overrun``, and a ``col_valid`` missing at the second edge before
       it or later for ``col_err``
   * - read and write of the AXI4-Lite slave in the same cycle
     - independent; the order of a read and a write of the same register is
       free

Port timing
-----------

Every budget below counts from the mean arrival of the clock at the block's
own port registers, at each corner, and not from the clock port. The sensor's
registers on the other side of these ports must therefore be clocked with the
same latency, within the skew that the clock plan allows. This is a balancing
requirement on sensor integration: the receiver's clock is taken from the same
source as ``clk_core`` and delayed to match the block's insertion delay, which
the hand-off reports per corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
   * - ``col_valid``, ``col_data``
     - ``clk_core``
     - 3.2 ns
     -
   * - ``col_req``, ``col_sel``, ``dither_sign``
     - ``clk_core``
     -
     - 3.0 ns
   * - ``row_sync``, ``row_first``
     - ``clk_core``
     - 3.6 ns
     -
   * - ``pix_*``
     - ``clk_core``
     -
     - 3.6 ns
   * - ``s_axi_*``
     - ``clk_cfg``
     - 7.8 ns
     - 7.8 ns

Minimum delays are 0 ns. Ports are driven by an ``sg13g2_buf_2`` and loaded
with 20 fF.

The reference moves whenever the clock tree changes. In run signoff-2 the
mean arrivals at the port registers, from the clock port, were:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core``
     - 3.900 ns
     - 2.434 ns
     - 1.630 ns
   * - ``clk_cfg``
     - 4.051 ns
     - 2.533 ns
     - 1.717 ns
   * - ``clk_scan`` (shift mode)
     - 4.056 ns
     - 2.527 ns
     - 1.698 ns

Changes in release 1.5
----------------------

Release 1.5 is a new layout of both levels. The top's ports and their timing
budgets do not change. It removes the one case in which a window access
could complete its handshake while the core logic was in reset.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - window handshake during a core reset
     - a ``COEF_LO``, ``COEF_HI``, ``BIST_CTRL`` or ``BIST_FAIL`` access
       whose ready had been raised one ``clk_cfg`` cycle ahead could
       complete its handshake one or two core cycles after the core logic
       entered reset, answered SLVERR without a write
     - none. Ready is low from the first ``clk_cfg`` edge after the second
       ``clk_core`` edge after ``rst_core_n`` falls, and the last handshake
       comes at the latest on the fourth, one edge before the core logic
       enters reset
   * - core reset entry and release
     - second rising ``clk_core`` edge after ``rst_core_n`` falls or rises in
       the top. A partition behind a closed tap gate entered reset later.
     - fifth rising ``clk_core`` edge after ``rst_core_n`` falls or rises,
       for the top and all four partitions alike
   * - partitions' reset
     - each partition synchronized the raw ``rst_core_n`` on its own clock,
       and ``rst_n`` was an asynchronous input
     - ``rst_n`` comes from a tap register that samples the third stage of
       the top's synchronizer and is taken by one reset register in the
       partition. It is a synchronous north input with the north budget.
   * - ``ID``
     - 0x43524203
     - 0x43524204

Changes in release 1.4
----------------------

Release 1.4 is a new layout of the top on the release 1.3 register behaviour.
The partition, the ports and the port timing budgets do not change.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - row read after a ``row_sync`` that came 1 to 3 cycles after an
       accepted one
     - corrected with the sign that the sequencer had flipped to, which the
       pins did not yet show, so its pixels were off by 2 D times the gain
     - corrected with the sign that the pins showed at that ``row_sync``
   * - ``ID``
     - 0x43524202
     - 0x43524203

Changes in release 1.3
----------------------

Release 1.3 is a metal-only ECO of the top. The partition, the ports and the
port timing budgets are those of release 1.2. Two register behaviours change:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 1.2
     - release 1.3
     - reason
   * - access to an address that holds no register
     - OKAY, read data 0, nothing written
     - SLVERR, read data 0, nothing written
     - a stray access must reach software as a bus error
   * - ``ID``
     - 0x43524201
     - 0x43524202
     - software must tell the layout revisions apart

Bits [7:0] of ``ID`` are the layout revision. They read 0x01 in releases 1.0
to 1.2 and 0x02 in release 1.3, the first metal revision. Every other
response is unchanged, among them OKAY for a write to a read-only register,
SLVERR for a ``COEF_LO`` read or ``COEF_HI`` write during BIST or an access
that a core reset meets, and ready low for a coefficient or BIST access during
a core reset.

While ``s_axi_bvalid`` is low, ``s_axi_bresp`` reads OKAY, and while
``s_axi_rvalid`` is low, ``s_axi_rresp`` reads OKAY and ``s_axi_rdata`` 0, so
an SLVERR shows only during its own response. ``make response-proof``
proves this on the register file by k-induction, with every input free after
reset (the asynchronous reset is taken at clock edges), and ``make
response-proof-bad`` shows the proof failing on a copy that keeps the read
response after the handshake.
