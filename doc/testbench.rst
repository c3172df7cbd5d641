Testbench
=========

The self-checking testbench ``tb/crb_tb.sv`` drives ``crb_top`` with its four
partitions through the AXI4-Lite slave, a model of the converter array and
``row_sync``, and checks every pixel word and line CRC against the reference
model's data in ``tests/cases``, with a scoreboard of its own for registers,
coefficients and responses. A watchdog ends a run that stops making progress.
The partition is tested where it stands, as ``dut.u_part0`` to
``dut.u_part3``, so ``designs/crb_part.json`` names the same runs, except
``unmapped`` and ``resetentry``, which run at the top only.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - back-to-back rows with calibration and all 64 write-backs per row;
       prints ``FIGURE row_cycles`` and ``FIGURE latency_cycles``; final
       coefficients against the model
   * - ``window``
     - rows separated by blanking, windowing, masked partitions and the
       dither sign pins after every ``row_sync``
   * - ``overrun``
     - ``row_sync`` during a row; R, the sign and history validity still
       advance
   * - ``closesync``
     - an ignored ``row_sync`` 1 to 4 cycles after an accepted one, with
       both pin values. The row that it started is read with the sign that
       the pins showed at it, and ``STATUS`` reports the overrun.
   * - ``flat``
     - a flat field, so the CDS and dither removal are seen exactly
   * - ``colvalid``
     - a missing ``col_valid`` and the sticky ``col_err``
   * - ``reset``
     - each reset alone and together, at minimum length, in mid-traffic, and
       an access in the first cycle after each reset ends; a ``row_sync`` at
       each edge from one before the core logic leaves reset to five after
       it, of which only the last two are taken; a core reset in test mode
       (`Test mode reset`_)
   * - ``resetentry``
     - a coefficient or BIST access on either channel or both while
       ``rst_core_n`` falls, at every phase against ``clk_cfg``; no
       handshake while the core logic is in reset (`Reset entry`_)
   * - ``sweep``
     - a reset that starts in every cycle of a coefficient transfer between
       the clocks, and a configuration reset while a high-word write waits
       for its write slot during a row
   * - ``coef``
     - coefficient accesses against write-backs and conversions, to masked
       and stopped partitions, in blanking and before the first row
   * - ``bist``
     - BIST with every region gated, and accesses during BIST
   * - ``cancel``
     - host writes before, in and after a calibrating column's write slot in
       every bank, and the write-back queue one word behind
   * - ``frames``
     - a four-row window over three frames with a masked partition and an
       ignored ``row_sync`` per frame; all eight calibration phases visited
   * - ``bistfault`` (16 runs)
     - BIST with every region gated and one stuck bit in one macro, once for
       each of the 16 macros, with ``done`` set and ``BIST_FAIL`` holding
       exactly the bit of the faulty macro

Each check was seen to fail on a broken copy of the RTL made for the purpose
(outside the repository), and ``closesync`` on the release 1.3 sequencer
(below). The ``bistfault`` check was also seen to fail
(``BENCH FAIL``, ``BIST_FAIL`` reads 0x00000001, expected 0x00000002) on a
copy of the testbench that expected the neighbouring macro's bit.

Reset timing
------------

The bench follows the reset timing of the specification (section "Resets").
The core logic of the top and of all four partitions enters reset on the fifth
rising ``clk_core`` edge after ``rst_core_n`` falls and leaves it on the fifth
after it rises. The configuration logic does the same on the second rising
``clk_cfg`` edge. Both edges count as in reset, and the bench checks:

- every output against the model up to the edge before the entry edge, because
  the core logic still runs until then;
- the pixel and column outputs at 0 from the entry edge to the leaving edge,
  for every partition whether its gate was open or not, and ``dither_sign`` at
  1111 from the fourth edge after the entry edge;
- no handshake of any access at an edge of a configuration reset;
- no handshake of a coefficient or BIST window access (``COEF_LO``,
  ``COEF_HI``, ``BIST_CTRL``, ``BIST_FAIL``) at an edge of a core reset, on
  each of the write address, write data and read address channels on its own;
- no ``row_sync`` taken by the model when it is sampled at the leaving edge or
  at one of the next 3 edges.

A window access meant to wait through a core reset is started only after the
entry edge. The ``unmapped`` run counts the end of a core reset from the first
``clk_cfg`` edge after the leaving edge.

The release 1.4 RTL enters and leaves a core reset three edges earlier, and
fails the output checks before the entry edge and the ``row_sync`` checks
after the leaving edge. The checks of the outputs from the entry edge on have
not been seen to fail, because no RTL at hand enters reset later.

Reset entry
-----------

In release 1.4 a coefficient or BIST access whose ready had been raised before
a core reset could complete its handshake one or two core cycles after the core
logic entered reset. The ``resetentry`` test presents such accesses around the
fall of ``rst_core_n``:

- ``COEF_LO``, ``COEF_HI``, ``BIST_CTRL`` and ``BIST_FAIL``, each as a read, a
  write, and a read and a write in the same cycle;
- the access first seen on a ``clk_cfg`` edge, and the port falling in each of
  the ten cycles from six before that edge to three after it, so that the
  entry edge is even or odd, and in each cycle at 0.10, 0.40, 0.70 and 0.91
  of the period (0.91 is 6.5 ns);
- a core reset of exactly the minimum length, rising 8 cycles after the fall.

That makes 480 resets and 640 accesses. The handshake check above applies. An
access accepted before the entry edge must return OKAY with the right data, or
SLVERR if its response was not yet on the bus at the entry edge, and a write
so answered leaves the column, the staged word or the register either as it
was or as written. An access that meets the reset must wait, be accepted
after the leaving edge and return OKAY with the right data. The run fails if,
for either parity of the entry edge, no access was accepted before it or
none was held over it. It ends with a line that counts the accesses accepted
before the fall, between the fall and the entry edge and after the reset.

The top's bench has the twelve runs that signoff allows, so ``resetentry``
shares a simulation with ``reset`` (``+test=reset,resetentry +seed=1``). The
results on the release 1.4 RTL and on the release 1.5 RTL are in
``runs/reset-window-1.rst``.

Test mode reset
---------------

In ``test_mode`` each synchronized reset is replaced by its raw port
(specification, section "Resets"), so the core logic of the top and of the
partitions follows ``rst_core_n`` itself. The ``reset`` test checks this after
the ``row_sync`` sweep, which leaves ``ROW`` at 1:

- ``test_mode`` is held at 1 for 8 cycles with ``rst_core_n`` high. Afterwards
  ``ROW`` and the coefficient word of column 777 must read as before, because
  the core logic was never in reset.
- ``test_mode`` is raised again and ``rst_core_n`` is held low for 8 cycles,
  during which the pixel and column outputs must be 0.
- ``rst_core_n`` is released and ``test_mode`` returns to 0. ``ROW`` must
  then read 0, and a write of the inverted word and a read-back, then a write
  and read-back of the old word, must all be answered OKAY.

``clk_scan`` stays low throughout, so neither clock tree has an edge while
``test_mode`` is 1 and the port acts through the clear pins alone. The bench
cannot run ``clk_scan``, because ``designs/crb_top.json`` gives it no period
and signoff fails a bench run that toggles a clock without one. For the same
reason the phase does not check ``dither_sign``, which needs core clock edges
to reach 1111. ``test_mode`` changes only while ``clk_core`` and ``clk_cfg``
are low, so the clock multiplexers pass no short pulse.

On a copy of the RTL whose core synchronizer has the raw-reset input of its
bypass multiplexer tied to 0 (top mutant 11), the shared run fails at the
first check with ``after test mode with rst_core_n high, ROW reads
0x00000000, expected 0x00000001`` (``runs/mutant-11.rst``).

Close row_syncs
---------------

The ``dither_sign`` pins may change up to four cycles after a ``row_sync``, so
a ``row_sync`` within four cycles of the previous one can meet either sign.
The bench then requires only that the four pins agree, and the model takes the
sign of the row from them, as the converter array does. Everywhere else the
pins must show the model's sign as before.

The ``closesync`` run sets ``CTRL`` to 0xF1, ``DITHER`` to 255 and every
coefficient to gain 8192, offset 0 and corrections 0. Each accepted
``row_sync`` A is followed by an ignored one B, 1, 2, 3 or 4 cycles later, and
the next A comes 288 cycles after A. It reads the row that B started.
The answers keep every pixel clear of both clamps, so a wrong sign moves every
pixel of that row by 128 (2 D x gain). One more row between two passes of the
four spacings inverts the sign that the pins show at A. After each B, ``STATUS``
must read 0x00000001, and ``ROW`` is checked at the end. The run prints, for
each B, the pins that it met and the number of wrong words in its row.

The top's bench already had the twelve runs that signoff allows, so
``closesync`` shares a simulation with ``overrun`` (``+test=overrun,closesync
+seed=8`` in both design descriptions). The bench runs the tests of a
comma-separated ``+test`` in order, and a case test can only come first.

We ran the shared run on the working tree and on a copy of its file list with
the release 1.3 sequencer in place of ``rtl/crb_top_sequencer.sv``.

.. list-table::
   :header-rows: 1

   * - B after A
     - pins at B
     - release 1.3 sequencer
     - current sequencer
   * - 1, 2 or 3 cycles
     - before A's toggle
     - 257 of 257 words wrong, in both passes
     - passes
   * - 4 cycles
     - after A's toggle
     - passes
     - passes

On the release 1.3 sequencer the run ends with ``1542 errors`` and ``BENCH
FAIL output word 2827: got first 0 crc 0 data 0x1985010995565b65283ac645,
expected first 0 crc 0 data 0x2185811195d66365a842c6c5``. Every pixel is 128
too low there (0x645 where 0x6C5 was due), because the row was read with the
sign of A's toggle, which reached the pins only after B. The other eleven runs,
and ``overrun`` alone, pass on both sequencers.

With the run in, the top's draw (``signoff run signoff/crb_top.toml --only
mutants``) catches 30 of 30 and 17 of 20 in control logic, and the survivors
are 93, 102 and 110 as before. No mutant of the draw lies in the lines that
delay the sign to the pins' timing, so we changed them by hand in copies of the
sequencer outside the repository:

- The sign recorded one edge behind the register fails the run (1028 errors,
  B 2 and 3 cycles after A).
- The sign recorded two edges behind it fails the run (514 errors, B 3 cycles
  after A).
- A reset value of 0 in the three delay stages passes every run. A
  ``row_sync`` at the edge at which the core logic leaves reset or at one of
  the next 3 edges is ignored, and by then the stages hold the sign register's
  reset value, so this change cannot reach an output. We read this from the
  specification and the RTL and did not prove it.

SRAM models
-----------

The macros are simulated by our own models, ``tb/crb_sram_sp_model.sv`` for
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and ``tb/crb_sram_tp_model.sv`` for
``RM_IHPSG13_2P_256x16_c2_bm_bist``. Both configurations name them as the
``model`` of their ``[[macro]]`` entries, so signoff uses them for the bench,
the gate-level simulations and the mutants alike. Each model instantiates the
PDK's behavioral core (``SRAM_1P_behavioral_bm_bist`` or
``SRAM_2P_behavioral_bm_bist``) as the PDK's functional wrapper does. The
PDK's models return every word as it was written, so a BIST compare can never
fail with them. Our model can stick one bit of one word of one macro, chosen
by plusargs:

.. list-table::
   :header-rows: 1

   * - plusarg
     - value
   * - ``+fault_macro``
     - end of the macro's instance path (``u_part2.u_odd_history.u_macro``)
   * - ``+fault_address``
     - word, 0 to 255
   * - ``+fault_bit``
     - bit, 0 to 63 in a coefficient bank and 0 to 15 in a history bank
   * - ``+fault_value``
     - stuck value, 0 or 1

Without ``+fault_macro`` the model behaves as the PDK's. The stuck value
replaces that bit in the data of every write to the faulty word, on the
functional and the BIST inputs of every port, so the core's own multiplexing,
masks and write-through apply unchanged and every read of the word returns
the stuck bit. The cell keeps its start value until the first write. This
does not matter for BIST, whose first element writes every word.

The ``bistfault`` runs form the ``[[extra_bench]]`` entry of both
configurations, with the same top ``crb_tb`` and files and a plusargs entry
per macro that also gives the word, bit and value. Ten faults are stuck at 0 and
six at 1, and one run takes about 0.06 s. signoff counts an extra bench for
coverage and mutants, but gate-level simulation runs only the design's own
bench, and at a release an extra bench does not count.

Surviving mutants
-----------------

Each level draws its own mutants. We ran both draws on the bench and the
``bistfault`` runs (``signoff run signoff/crb_part.toml --only bench,mutants``
and the same for ``crb_top``), and both pass their bars. The rows marked
"before" are the same draws on the eleven runs alone.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - ``crb_part``, before
     - 29 of 30
     - 18 of 20
     - 15, 101, 110
   * - ``crb_part``
     - 30 of 30
     - 18 of 20
     - 101, 110
   * - ``crb_top``, before
     - 30 of 30
     - 16 of 20
     - 93, 100, 102, 110
   * - ``crb_top``
     - 30 of 30
     - 17 of 20
     - 93, 102, 110

The ``bistfault`` runs catch two mutants:

- Partition 15 (``crb_part.sv``, ``bist_check_q`` stuck at 0) keeps every fail
  bit clear, so each fault run fails.
- Top 100 (``crb_top_bist.sv``, ``two_ops && !second_op`` stuck at 0 in
  ``read_op``) turns the reads of elements M1 to M4 into writes and leaves
  only the final r0. A bit stuck at 1 is still found there, but a bit stuck
  at 0 is not, so the runs with a fault stuck at 0 fail.

Because an extra bench does not count at a release, the release figures are
those of the eleven runs: 29 of 30 and 18 of 20 for the partition, 30 of 30
and 16 of 20 for the top, which also pass the bars.

The partition's ``sweep`` run catches an earlier survivor, partition mutant
100, which loaded the host write data register in every cycle instead of only
with ``coef_req``. It shows only if ``coef_wdata`` changes while an access
waits for its slot. That happens when a configuration reset clears the
register file behind a write that the bridge has already taken, and the write
waits in a row for its bank's write slot. The run puts such a reset at six
offsets after the accept, with the accept at each of the nine positions
between two write slots, and requires the old or the new word. On a copy of
the RTL with the mutant, 30 of these 54 cases failed.

We re-ran both draws in run mutants-1 and they left the same survivors. Top 93
is the change of partition 110, drawn in ``u_part3``, so there are four
changes. Three of them are proved equivalent to the original RTL at the ports
of a unit around them, and one is still a survivor:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - partition 101
     - ``last_write_pair`` of the odd bank loaded in every cycle
     - proved equivalent on the bank scheduler, assuming one outstanding
       coefficient access and no access in reset
   * - partition 110, top 93
     - the odd queue's ``older`` flag updated in every cycle instead of only
       at a push
     - proved equivalent on the column controller and the bank scheduler,
       assuming the access rule above and rows at least 288 cycles apart
   * - top 110
     - ``accept`` inverted in the ``row_phase`` logic
     - proved equivalent on the row sequencer, with ``row_phase`` compared
       where the partitions sample it, and with no input assumptions
   * - top 102
     - ``bist_ren_q`` of ``u_part3`` stuck at 1
     - survivor, no test and no proof

The proofs ran in run mutants-1 (``make mutant-proofs``), and the same
proofs fail on mutants that the bench catches (``make mutant-proofs-bad``).
The units, what each miter compares and the assumptions with their sources
are given in the notes beside the proofs (*Mutant proofs*, sections
"Assumptions" and "Why these units"). In short:

- Partition 101 makes the record follow ``host_pair``, which changes only
  when the next access arrives. The record is used only in the five cycles
  after a host write's slot (age below ``AGE_RECENT``), and ``coef_done``
  leaves three cycles after the slot, so the next access cannot change the
  record while it is used.
- Partition 110 changes the flag only while it is not used. The flag matters
  only while both entries are eligible. With rows at least 288 cycles apart,
  both entries are valid only in a cycle that decides a write slot, just
  after the push that made them two, and that push sets the flag alike in
  both versions.
- Top 110 changes ``row_phase`` only in cycles where no partition samples
  it. The partitions take it only with ``row_start``, through registers that
  delay both alike.

Top 102 turns every march write of ``u_part3`` into a write with
write-through. The core then loads its output register with the written
word, but the comparators sample that register only after a read, which
loads it again. The march ends with reads, and ``A_BIST_REN`` is ignored
while ``bist_en`` is low, so no compare and no functional read sees the extra
loads, with a good memory or with a stuck bit. This comes from reading the
RTL and the PDK's behavioral core, not from a proof. A proof would need a
unit that holds the four macros with their arrays and every reader of their
output registers, which we have not built.

Partition mutants 12 and 13 and top mutants 95 and 97 were set aside by the
tool's rule for RAM pins and scan mode, and redrawn.

Release 1.3 tests
-----------------

Release 1.3 added these tests as patches to a copy of the bench
(``eco/release-1.3/crb_tb.patch`` and ``crb_designs.patch``). Since release
1.4 they stand in ``tb/`` and ``designs/``.

Two existing checks follow the new specification. ``ID`` must read the
release's value (0x43524202 in release 1.3, 0x43524203 in release 1.4 and
0x43524204 in release 1.5), and
the address checks of the ``reset`` run expect SLVERR with read data 0 at
0x0020, 0x3FFC, 0x8000 and 0xFFFC. Every other outcome is checked as before,
among them OKAY for a write to a read-only register, SLVERR for a ``COEF_LO``
read or ``COEF_HI`` write during BIST or an access that a core reset meets,
and ready low for a coefficient or BIST access during a core reset.

The new run ``unmapped`` (``+test=unmapped +seed=7``, about 0.5 s) sends
accesses to the two unmapped ranges in every state that accepts them. Each
read must return 0 with SLVERR and each write must get SLVERR and change
nothing, which the run checks by reading back the registers, the hold
register, the staged low word and the columns that a careless decoder would
hit.

.. list-table::
   :header-rows: 1

   * - part
     - what it checks
   * - during BIST
     - Unmapped reads and writes on both channels while BIST runs, beside
       coefficient accesses that get SLVERR. ``busy`` stays set, and BIST
       ends with ``BIST_FAIL`` 0 and every word cleared.
   * - idle
     - ``ID``, both bounds of both ranges with the last byte of each bound
       word, and the mapped neighbours 0x001F, 0x4000, 0x7FFC and 0x7FFF.
       Every register address with one more address bit set (bits 5 to 15),
       written with data that would change the register, clear ``STATUS`` or
       start BIST. 48 random addresses, and the images of the coefficient
       window at 0x8000 and 0xC000.
   * - both channels in one cycle
     - Seven pairs accepted in one cycle. An unmapped access is paired with
       another one, a ``DITHER`` write, a ``CTRL`` read, a coefficient read or
       write, an ``ID`` read and an ``ID`` write.
   * - beside a coefficient access
     - Unmapped accesses on one channel, answered while a coefficient read or
       write of the other waits in the core domain, in idle and in a row.
   * - calibrating rows
     - Both channels busy through four rows, half of the addresses at images
       of the columns being calibrated. Every calibrated column is then
       compared with the model, and an SRAM access would show there as a lost
       write-back.
   * - during a core reset
     - A 64-cycle core reset in mid-row. A coefficient read, and in a second
       reset a ``BIST_CTRL`` write, waits with ready low while at least four
       unmapped accesses on the other channel are accepted and answered
       within the reset.
   * - around the end of a core reset
     - An unmapped read and write presented together on each ``clk_cfg`` edge
       from two before the end of a core reset to three after it, and on the
       first two edges after it beside a coefficient read or write.
   * - first cycle after a configuration reset
     - Unmapped accesses that wait as the reset ends, alone, beside a
       ``DITHER`` write or an ``ID`` read, and after both resets together.

The slave's ready is registered, and it accepts a request one ``clk_cfg``
cycle after the edge that first sees it. The AXI4-Lite master now records that
edge, and the run measures the delay in idle and requires the same delay at
the end of each reset. This shows that the accesses really meet the first
cycles after the reset and are not held longer there. Because a run prints
only its first 30 errors, each part of ``unmapped`` prints its own error count
and first error.

For release 1.3 we ran the patched bench on the RTL of release 1.2 and on the
patched copy.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 RTL
     - patched RTL
   * - ``reset``
     - fails, 17 errors: ``ID`` reads 0x43524201, and the unmapped addresses
       answer OKAY (response 0)
     - passes
   * - ``unmapped``
     - fails in each of its eight parts, 999 errors, the first ``ID after
       power-up reads 0x43524201, expected 0x43524202``
     - passes, also with seeds 20 to 35
   * - the other ten
     - pass
     - pass

We also ran the twelve runs on 31 faults put by hand into a copy of the
patched register file outside the repository: the SLVERR select and its
constants, each term of the two unmapped decodes, the address bits of the
register and coefficient decodes, write enables that ignore bit 15, and
``ID``. The runs catch 29 of them. The two others leave SLVERR on
``s_axi_bresp`` or ``s_axi_rresp`` after the handshake, while valid is low.
The interface notes do not say what these pins hold while valid is low, so the
bench does not check them.

With the release 1.3 ECO's configuration (``signoff run crb_top_eco.toml --only
lock,design,bench,coverage`` and ``--only mutants``) the twelve runs passed, and
coverage is 100% of lines (680 of 680) and of branches (243 of 243). The
mutants are those of the base configuration's draw, with the same verdicts,
because the draw depends on each expression's text and none of its mutants
lies in the patched lines. The hand-made faults above stand in for them. A
second draw (``--seed 1``) put one mutant there, ``!read_coefficient`` stuck at
0 in the unmapped read decode, and the ``reset`` and ``unmapped`` runs catch
it. At a release, without the ``bistfault`` runs, both configurations catch 30
of 30 and 16 of 20.

.. list-table::
   :header-rows: 1

   * - configuration
     - all modules
     - control logic
     - survivors
   * - ``crb_top``
     - 30 of 30
     - 17 of 20
     - 93, 102, 110
   * - ``crb_top_eco``
     - 30 of 30
     - 17 of 20
     - 93, 102, 110
