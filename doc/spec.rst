Freeland-CRB specification
==========================

Freeland-CRB is the column readout back end of a 2048 x 1088 stacked
machine-vision sensor on IHP SG13G2. It takes the raw 13-bit redundant SAR
decisions of each column's reset and signal conversions, turns them into codes
with per-column coefficients, removes the reset level and the dither, applies
offset and gain, and sends 12-bit pixels eight at a time with a CRC-16 at the
end of each line. A sign-sign LMS loop trims each column's four most
significant weights in the background.

The block has two levels. The partition ``crb_part`` is hardened once and
placed four times (``u_part0`` to ``u_part3``, west to east in column order).
The top ``crb_top`` holds the control, the clock trunk and the output stage.
This document is the reference for the RTL, the reference model and the
testbench. Port and register details are in the interface notes
(``doc/interface.rst``). It describes release 1.5, and `Release 1.5`_,
`Release 1.4`_ and `Release 1.3`_ give what earlier releases do differently.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_core``
     - 7.142 ns (140 MHz)
     - sensor clock generator
   * - ``clk_cfg``
     - 14.284 ns (70 MHz)
     - supplied edge-aligned with ``clk_core``, synchronous 2:1
   * - ``clk_scan``
     - 40 ns (25 MHz)
     - test controller

No clock is asynchronous to another. ``clk_cfg`` rises on every second rising
edge of ``clk_core``, so paths between the two are timed as single-cycle paths
between the nearest edges. In ``test_mode`` both trees are driven by
``clk_scan`` through a multiplexer at the clock root.

There are two modes. In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In
``shift`` mode both are 1 and the scan chains shift at ``clk_scan``.

Resets
~~~~~~

``rst_core_n`` resets the core domain and ``rst_cfg_n`` the configuration
domain. Both are active low and may fall or rise at any time relative to the
clocks. Inside the block each reset is synchronized on assertion as well as on
release, so every flip-flop, SRAM input and clock-gate enable changes on a
clock edge and is timed as an ordinary path.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - logic enters reset
     - logic leaves reset
   * - ``rst_core_n``
     - five stages on ``clk_core`` in the top
     - fifth rising ``clk_core`` edge after the port falls
     - fifth rising ``clk_core`` edge after the port rises
   * - ``rst_cfg_n``
     - two stages on ``clk_cfg``
     - second rising ``clk_cfg`` edge after the port falls
     - second rising ``clk_cfg`` edge after the port rises

The core logic of the top and of all four partitions enters and leaves reset
at the same edge. The third stage of the core synchronizer reaches each
partition through a register in its tap region and then the partition's own
reset register. From the third edge after the fall the tap holds the
partition's clock gate open, so that the partition's register sees the reset
whether or not its gate was open before.

The register file learns of a core reset from the synchronizer's second
stage, three edges before the core logic enters it. From the first
``clk_cfg`` edge after that stage falls, it raises no ready for a
coefficient or BIST access (``COEF_LO``, ``COEF_HI``, ``BIST_CTRL`` and
``BIST_FAIL``) and claims no core slot, until the core logic has left reset.
A ready that was raised before then completes its handshake at the next
``clk_cfg`` edge, which is at the latest the fourth ``clk_core`` edge after
the fall, one edge before the core logic enters reset. No window access is
therefore accepted at or after the edge at which the core logic enters reset.

The paths from a synchronizer through the clear pins of the registers that it
resets are timed with the clear and preset arcs enabled, by the flow's
repairs and by flat timing of both levels on the sign-off parasitics (``make
measure-flat`` and ``make measure-flat-part``), because the sign-off timing
leaves them out. In ``test_mode`` each synchronized reset, the partitions'
included, is replaced by its raw port.

Both clocks must run while a reset is asserted. The minimum reset length is 8
cycles of the domain's clock (57.14 ns for ``rst_core_n``, 114.27 ns for
``rst_cfg_n``). A reset of that length keeps its logic in reset for at least
7 edges, which covers the deepest pipeline or handshake that the reset clears.

A core reset alone:

- clears the row sequencer, the partition pipelines, write-back queues, bank
  schedulers, the output stage, the BIST controller and the core side of the
  coefficient bridge; the pixel and column outputs return to 0;
- clears ``STATUS``, ``ROW``, ``busy`` and ``done`` of ``BIST_CTRL``, and
  ``BIST_FAIL``;
- keeps the SRAM contents, except that a coefficient or write-back write in the
  cycle of the reset edge may or may not land. A core reset during BIST leaves
  the coefficients undefined, and software then runs BIST again or writes
  every coefficient;
- keeps the configuration registers;
- makes the coefficient and BIST windows hold ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` low as described above. An access
  keeps its response if that response reached the configuration side by the
  edge at which the core logic entered reset. Otherwise it completes with
  SLVERR, and its write may or may not have landed, because the partition can
  write the word in the few cycles before its response reaches the
  configuration side. The column then holds its old or its new word, never a
  mix, and no other column changes, so software writes the word again after an
  SLVERR;
- leaves the register file in service, because it is in the configuration
  domain. The other registers are accessed as usual, and an access to an
  address that holds no register is accepted and answered with SLVERR;
- ignores ``row_sync`` and ``col_valid`` while it lasts. A ``row_sync``
  sampled at the edge at which the core logic leaves reset or at one of the
  next 3 edges is ignored entirely: R, the dither sign and ``STATUS`` do not
  change;
- sets ``dither_sign`` to 1 within 4 cycles after the core logic enters
  reset;
- forgets a pending ``row_first``, so ``pix_first`` waits for the next one.

The first row read after a core reset was converted before it, with a dither
sign that the block no longer knows, so its pixels can be off by 2 D times the
gain and the next row's LMS error by 2 D. Software discards that row.

A configuration reset alone:

- clears the register file, the AXI4-Lite interface, the coefficient staging
  and hold registers and the configuration side of the bridge, so ``run`` reads
  0 and no new row is read out;
- clears ``STATUS`` but keeps ``ROW``, ``busy``, ``done`` and ``BIST_FAIL``,
  which are held in the core domain;
- lets a row in progress finish in the core domain;
- lets a coefficient access that has already reached the core domain complete
  there, with its response discarded.

No port accepts a transfer while the logic behind it is in reset.

Data flow
---------

Partition p owns columns 512p to 512p+511. Pair k (0 to 255) of partition p is
columns 512p+2k (even) and 512p+2k+1 (odd). Even columns use the even
coefficient and history banks and the even datapath lane, odd columns the odd
ones.

Decisions and codes
~~~~~~~~~~~~~~~~~~~

Each conversion delivers 13 decisions d[12:0], d[12] first (most significant).
The nominal weights in LSB are:

.. list-table::
   :header-rows: 1

   * - bit
     - 12
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - weight W
     - 1800
     - 1024
     - 576
     - 320
     - 176
     - 96
     - 52
     - 28
     - 15
     - 8
     - 4
     - 2
     - 1

They add up to 4102, and every weight is at most one more than the sum of the
weights below it, so the conversion is redundant.

Codes are kept in quarter LSB. With ``CAL_WEIGHTS`` = N calibrated weights
(N = 4), correction c[j] (j = 0 to N-1) belongs to decision bit 12-j.
The code of a conversion is::

    q = sum over i of d[i] * 4 * W[i]  +  sum over j < N of d[12-j] * c[j]

q is a signed value that fits in 16 bits (at most 16408 + 511 N, at least
-512 N).

Coefficient word
~~~~~~~~~~~~~~~~

Each column has one 64-bit coefficient word in its partition's coefficient
bank (even or odd) at address k.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [10j+9 : 10j], j < N
     - correction c[j]
     - signed, quarter LSB, -512 to 511
   * - [39 : 10N]
     - unused
     - written as read, ignored
   * - [53 : 40]
     - gain g
     - unsigned 1.13 (0 to 16383/8192)
   * - [63 : 54]
     - offset o
     - signed, LSB, -512 to 511

An LMS write-back writes only bits [10N-1 : 0], through the macro's bit mask.

Correlated double sampling, offset, gain and clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The converter array adds a dither of amplitude D to each reset conversion with
sign s (+1 or -1). D is the ``DITHER`` register's amplitude in quarter LSB
(0 to 255). For a column with reset code qr, signal code qs, offset o and gain
g, read out in a row that was converted with sign s::

    x = qs - (qr - s * D) - 4 * o
    y = x * g
    p = clamp((y + 2^14) >> 15, 0, 4095)

x is signed (18 bits suffice), ``>>`` is an arithmetic shift, so the result is
rounded half up, and clamp limits it to the 12-bit range.

Calibration
~~~~~~~~~~~

Each partition keeps one 16-bit history word per column in its history banks:
bits [11:0] hold the low 12 bits of qr (two's complement) and bit 12+j holds
d[12-j] of the reset conversion, for j < N. Unused bits are 0. The history word
is written for every pair of every row that the partition reads, whether or not
the row calibrates.

In a row that calibrates (see `Row sequencer`_), the calibrated pairs are those
with k mod 8 = phase, 32 per partition. For each column of a calibrated pair,
with the history word h from the previous row::

    e = (qr[11:0] - h[11:0] - 2 * s * D) mod 4096, read as a signed 12-bit value
    for each j < N with d[12-j] != h[12+j]:
        delta = d[12-j] - h[12+j]          (+1 or -1)
        c[j] = clamp(c[j] - sign(e) * delta, -512, 511)

sign(0) is 0. The step is one quarter LSB. The write-back word carries all N
corrections of the column, changed or not, so every row with calibration
writes back 64 words per partition. The corrections used for qr are those read
with the pair in this row.

Because the dither sign alternates from row to row, the reset codes of two
consecutive rows differ by 2 s D plus noise plus the error of every MSB weight
whose decision changed. The dither makes those decisions change.

``python3 model/converge.py`` runs the loop on 64 columns with D = 96 over
6000 rows (frames of 64 rows). The mean distance of the corrections from the
true weight errors, in quarter LSB:

.. list-table::
   :header-rows: 1

   * - rows
     - c[0]
     - c[1]
     - c[2]
     - c[0], sign mispaired
   * - 0
     - 12.73
     - 11.76
     - 13.01
     - 12.73
   * - 2000
     - 5.18
     - 3.29
     - 1.54
     - 62.29
   * - 6000
     - 1.45
     - 1.24
     - 1.22
     - 188.83

With the sign taken from the pin at the previous ``row_sync`` the loop
converges; with the current pin's sign (design-review finding R6) it runs
away.

Note that a calibrated decision changes between two rows only when the
column's reset level lies within about D of that decision's threshold (576,
1024, 1600 or 1800 LSB with the nominal weights). The run above draws new
reset levels near those thresholds at every frame. A column whose reset level
stays far from them is never trimmed, and one that sits near 1800 LSB learns
only c[0] - c[1] - c[2]. This is a limit of calibrating from the reset
conversion and is listed as open in the design review.

Pixel word and line CRC
~~~~~~~~~~~~~~~~~~~~~~~

Word k of a line carries pair k of every partition:

.. list-table::
   :header-rows: 1

   * - ``pix_data`` bits
     - pixel
   * - [24p+11 : 24p]
     - column 512p + 2k (even)
   * - [24p+23 : 24p+12]
     - column 512p + 2k + 1 (odd)

A partition that does not read the row (masked or outside the window) gives
zeros in its lanes. After the 256 data words, one more word carries the line's
CRC in ``pix_data[15:0]``, with ``pix_data[95:16]`` zero.

The CRC is CRC-16 with the generator x^16 + x^12 + x^5 + 1 (0x1021), the
CRC-16-CCITT generator stated in section 1 of *Design and implementation of an
HDLC protocol controller based on FPGA and ARM* (section 2.3 of that paper
prints x^2 for x^5, which is a misprint). The register starts at 0xFFFF at
every line, each data word is taken bit 95 first down to bit 0, the bits are
not reflected, and there is no final inversion. The CRC word itself is not
covered.

The 96 bits of a word are processed in one cycle. We use the parallel method of
*Design and implementation of HDLC based on FPGA* (master's thesis, Harbin
Engineering University), abstract: the serial shift register is unrolled
symbolically, here over 96 steps instead of 8, so each bit of the next CRC is
the exclusive OR of a fixed set of current CRC bits and data bits. The model
derives the sets by simulating the serial register with one input bit set at a
time.

Worked examples (``python3 model/crb_model.py crc``): a line of 256 zero
words gives CRC 0x0857, and a line whose 256 words are all zero except word 0,
which is 0x000000000000000000000001, gives CRC 0x2DFE. Both equal the
CRC-16/CCITT of the line sent as big-endian bytes with the register started at
0xFFFF.

Row schedule
------------

A row takes exactly 288 cycles in every partition: 32 groups of 9 slots, each
group 8 read slots followed by one write slot. In group g (0 to 31), slot j
(0 to 7) is the read slot of pair k = 8g + j at row cycle t(k) = 9g + j, and
row cycle 9g + 8 is the write slot of both coefficient banks. Row cycle 0 is
the cycle in which the partition drives ``col_req`` for pair 0. It begins 4
``clk_core`` cycles after the edge that samples ``row_sync``, so word 0 leaves
15 cycles after that edge.

At 140 MHz a row takes 2.057 us and a frame of 1088 rows 2.238 ms (446.8 frames
per second) with back-to-back rows.

Pair pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - row cycle
     - pair cycle
     - step
   * - t
     - -2
     - ``col_req`` and ``col_sel`` = k driven; coefficient and history reads
       issued to the macros (captured at the next edge)
   * - t+2
     - 0
     - ``col_data`` and ``col_valid`` registered; macro outputs registered
   * - t+3
     - 1
     - adder arrays of the four codes, carry-save, with -4 o and s D folded
       into the signal code's tree; LMS operands captured
   * - t+4
     - 2
     - final adds: qr and qs - 4 o + s D
   * - t+5
     - 3
     - x; history write; sign(e)
   * - t+6
     - 4
     - gain partial products, carry-save
   * - t+7
     - 5
     - gain final add and rounding; new corrections enter the write-back queue
   * - t+8
     - 6
     - clamp; partition output register (``pix_valid``, ``pix_data``)
   * - t+9
     - 7
     - top tap register
   * - t+10
     - 8
     - top gather register
   * - t+11
     - 9
     - output register and CRC (``pix_valid``, ``pix_data``)

The latency from a column pair (the edge that registers ``col_data``) to its
pixels on ``pix_data`` is therefore 9 ``clk_core`` cycles in every partition,
within the limit of 13. The last pair's partition output is at row cycle 294,
its pixel word at 297 and the CRC word at 298.

Column bus
~~~~~~~~~~

The converter array answers ``col_req`` exactly two cycles later: a request
driven in cycle t is registered by the array at edge t+1, and its answer is
registered by the partition at edge t+2 together with ``col_valid``. If
``col_valid`` is 0 at that edge, the partition sets its sticky ``col_err`` bit
and processes whatever is on ``col_data``. ``col_valid`` outside an expected
answer is ignored. The pipeline never stalls.

Write-back and coefficient accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back word of a calibrated column is ready at row cycle t+7 and enters
its bank's two-entry queue, with its address. The queue is served oldest first
in the bank's write slots, the first of them at row cycle t+8 or later (so a
phase-0 word is written in its own group's slot). Outside a row every cycle is
a write slot, and a partition that does not read a row treats every cycle of
it as a write slot. The last write-backs of a row take the first write slots
of the next row, or free cycles when no row follows.

A coefficient access from the register file takes the next write slot of its
bank, ahead of the queue. The write-back that it displaces is dropped, and that
column is trimmed again in a later calibrating row. A coefficient write to a
column cancels that column's write-back if one is in flight, from its
calibrated read (row cycle t) until its slot, queue entries included. A
conversion whose coefficient read is issued before an access's slot uses the
old word; one issued after it uses the new word.

The bank scheduler, the SRAM output registers and the column controller run on
the partition clock, which the tap gate stops only when the partition is idle.
A pending coefficient access or BIST opens the partition's tap gate, so an
access to a masked or stopped partition, in blanking or before the first row
completes. From the AXI4-Lite handshake to the response, a coefficient access
takes at most 24 ``clk_cfg`` cycles.

Clock gates
~~~~~~~~~~~

Each partition has three gates: the tap gate in the top in front of its clock
pin, and inside it the datapath gate (pair pipeline cycles 1 to 6 and the
history write) and the calibration gate (LMS and write-back queue). The output
stage has its own gate in the top. Each gate is open in at least these cycles:

- datapath gate: from row cycle 0 through row cycle 294;
- calibration gate: from row cycle 0 of a calibrating row until its
  write-back queue is empty;
- output stage gate: from row cycle 9 through row cycle 298;
- tap gate: whenever one of the gates above is open, while a coefficient
  access or BIST is pending for the partition, and for 4 cycles after every
  ``row_sync``, so that every partition, masked or not, loads the next dither
  sign.

A gate may open earlier or close later; closed gates change no result.

Row sequencer
-------------

Each ``row_sync`` pulse (one ``clk_core`` cycle, registered at the west edge)
starts the conversion of the next row in the converter array and the readout of
the row converted at the previous ``row_sync``. ``row_first`` is sampled with
``row_sync`` and marks the first row of a frame.

Apart from the pulses that a core reset ignores (see `Resets`_), on every
``row_sync``, accepted or not, the sequencer:

- sets the row number R to 0 if ``row_first`` is 1, else to R + 1 (11 bits,
  wrapping);
- takes the sign of the row to read, s(R), from the dither sign that was on the
  pins at the previous ``row_sync``, and toggles the dither sign for the next
  conversion. After a core reset the pins read 1 and the first row's sign is
  taken as +1, so the first two rows after a reset are both read with s = +1;
- samples D (``DITHER``) for both the CDS and the LMS of the row it starts.
  D should only be changed between frames, because the row read after a change
  was converted with the old amplitude.

A ``row_sync`` is accepted if at least 288 cycles have passed since the last
accepted one (or none was accepted since reset); otherwise it is ignored and
the sticky ``overrun`` bit is set. An accepted row is read out by partition p
(reads[p] = 1) if ``run`` is 1, mask bit p is 1, no BIST is running, and
``first_row`` <= R <= ``last_row``. Control register values are sampled at the
``row_sync`` that starts the row, so changing the window or the mask in
mid-frame takes effect at the next ``row_sync``.

History and calibration per partition:

- hist_valid[p] is 1 at a ``row_sync`` if partition p read the row of the
  immediately preceding ``row_sync`` (accepted or not) and ``row_first`` is 0.
  An ignored ``row_sync``, a row outside the window, a masked or stopped
  partition or the first row of a frame therefore clears it.
- Partition p calibrates the row (cal[p] = 1) if ``cal_en`` is 1, reads[p] is
  1 and hist_valid[p] is 1.
- The calibration counter n (6 bits) is cleared only by a core reset. The
  row's phase is (n + floor(n/8)) mod 8, and n advances by one at the
  ``row_sync`` that starts a row in which some partition calibrates, after
  that row's phase is taken. The counter is not restarted by ``row_first``, so
  short windows still visit every phase. Every 15 consecutive calibrating rows
  hold every phase, and rows of the same phase are 7 or 15 apart.

If any partition reads the row, the output stage sends a line: 256 data words
and the CRC word. ``pix_first`` is 1 on word 0 of the first line whose
``row_sync`` comes at or after a ``row_sync`` with ``row_first``, accepted or
not. A window with ``first_row`` above ``last_row`` reads nothing.

Dither sign outputs
~~~~~~~~~~~~~~~~~~~

``dither_sign[p]`` (1 = +) is driven by partition p. It changes within 4
cycles after each ``row_sync`` to the sign of the next conversion and then
holds until the next ``row_sync``. The converter array samples it with
``row_sync``. The tap gate opens after each ``row_sync`` for this, so a masked
partition's pin toggles too.

SRAM BIST
---------

BIST runs March C- on all 16 macros at once through their BIST ports, at the
core clock: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0),
with all-zero and all-one words. The controller in the top broadcasts each
step, and a comparator beside each macro keeps a sticky fail bit. A start is
accepted only while ``run`` is 0 and no row is in progress. Otherwise it is
ignored.

For a BIST start, a row is in progress from the ``row_sync`` that starts it
until its CRC word and last write-back slot are past, and a ``row_sync`` that
no partition reads starts no row. A start whose ``BIST_CTRL`` write handshake
comes during the row, up to the edge that ends row cycle 300, is ignored. A
start while BIST runs is ignored too. An ignored start leaves ``done``
unchanged.

While BIST runs, no row is read out. A ``COEF_LO`` read and a ``COEF_HI`` write
complete with SLVERR and touch no SRAM. A ``COEF_LO`` write stages its data and
a ``COEF_HI`` read returns the hold register, both with OKAY. BIST leaves the
coefficients at zero.

Sizing
------

``CAL_WEIGHTS`` is a package parameter, allowed from 2 to 4, with no override
at any instance. The first synthesis (Yosys, mapped to the slow library,
before scan, buffering and clock tree) counted 8,873, 9,799 and 10,675 cells
per partition for 2, 3 and 4 weights, and 3,526 cells for the top without its
partitions. ``CAL_WEIGHTS`` is therefore set to 4, the value nearest the
planned 17,000 cells per partition, and the planned size is corrected to about
11,000 cells per partition and 3,600 at the top (about 48,000 for the block).
The floorplan is derived from these figures.

RTL freeze
----------

The RTL was frozen at commit ``081073a``, after both levels were taken
through placement, routing and a whole sign-off run with it, the partition to
SIGNOFF PASS. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with that reason. The testbench, constraints
and flow are not frozen. The top's RTL changed for releases 1.3, 1.4 and
1.5, and the partition's for release 1.5 (below).

Release 1.5
-----------

Release 1.5 is a new layout of both levels. In release 1.4 a coefficient or
BIST access whose ready had been raised one ``clk_cfg`` cycle ahead could
complete its handshake one or two core cycles after the core logic entered
reset (design review F1). The RTL of both levels changes as `Resets`_
describes:

- the core logic enters and leaves reset on the fifth ``clk_core`` edge after
  the port changes, instead of the second, and the register file closes the
  windows on the synchronizer's warning;
- a partition takes its reset from the top's synchronizer through its tap,
  where in release 1.4 it synchronized the raw ``rst_core_n`` itself and,
  behind a closed gate, entered reset later than the top;
- ``ID`` reads 0x43524204.

Release 1.4
-----------

Release 1.4 is a new layout of both levels. The release 1.3 change below now
stands in ``rtl/``, and two things change in the top's RTL:

- The sequencer records, at every ``row_sync``, the dither sign that the pins
  show, which is its own sign register three edges earlier. A row started by
  a ``row_sync`` that came 1 to 3 cycles after an accepted one was converted
  with the sign from before that accepted ``row_sync``, while release 1.3
  corrected it with the new one.
- ``ID`` reads 0x43524203.

Release 1.3
-----------

Release 1.3 was a metal-only functional ECO of the top, made on the final
database of release 1.2. The partition did not change. The frozen RTL stayed
as it was, and the change was kept as a patch under ``eco/release-1.3`` that
the build applied to a copy. We changed two things that software sees:

- An access to an address that holds no register completes with SLVERR instead
  of OKAY, because a stray access must reach software as a bus error. The read
  data is still 0 and a write still changes nothing.
- ``ID`` reads 0x43524202 instead of 0x43524201. Its bits [7:0] are now the
  layout revision, so that software can tell the layout revisions apart.

Every other response stays as before. The exact rules and the values per
release are in the interface notes (*Freeland-CRB interface*, sections
AXI4-Lite, Registers and Changes in release 1.3).
