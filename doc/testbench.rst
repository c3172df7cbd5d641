Testbench
=========

The self-checking testbench ``tb/crb_tb.sv`` drives ``crb_top`` with its four
partitions through the AXI4-Lite slave, a model of the converter array and
``row_sync``, and checks every pixel word and line CRC against the reference
model's data in ``tests/cases``, with a scoreboard of its own for registers,
coefficients and responses. A watchdog ends a run that stops making progress.
The partition is tested where it stands, as ``dut.u_part0`` to
``dut.u_part3``, so ``designs/crb_part.json`` names the same runs.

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
   * - ``flat``
     - a flat field, so the CDS and dither removal are seen exactly
   * - ``colvalid``
     - a missing ``col_valid`` and the sticky ``col_err``
   * - ``reset``
     - each reset alone and together, at minimum length, in mid-traffic, and
       an access in the first cycle after each reset ends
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

Each check was seen to fail on a broken copy of the RTL made for the purpose
(outside the repository).

Surviving mutants
-----------------

Each level draws its own mutants. We ran both draws on the bench as it stands
(``signoff run signoff/crb_part.toml --only mutants`` and the same for
``crb_top``), and both pass their bars. The first row is the partition draw on
the bench before the ``sweep`` run got its row cases.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - ``crb_part``, before
     - 29 of 30
     - 17 of 20
     - 15, 100, 101, 110
   * - ``crb_part``
     - 29 of 30
     - 18 of 20
     - 15, 101, 110
   * - ``crb_top``
     - 30 of 30
     - 16 of 20
     - 93, 100, 102, 110

Partition mutant 100 loaded the host write data register in every cycle
instead of only with ``coef_req``. It shows only if ``coef_wdata`` changes while
an access waits for its slot. That happens when a configuration reset clears
the register file behind a write that the bridge has already taken, and the
write waits in a row for its bank's write slot. The ``sweep`` run now puts such
a reset at six offsets after the accept, with the accept at each of the nine
positions between two write slots, and requires the old or the new word. On a
copy of the RTL with the mutant, 30 of these 54 cases failed, and the draw now
catches it.

We believe that no test at the ports can catch the remaining survivors:

- Partition 15 (``crb_part.sv``, ``bist_check_q`` stuck at 0) keeps every fail
  bit clear. A fail bit needs a macro that returns another word than the march
  wrote. The kit's macro models hold what was written and ignore their
  functional ports while ``bist_en`` is high, and the bench may not reach
  inside the design, so no run can make a compare fail. A faulty memory model
  would be needed. The same holds for top mutants 100 (``crb_top_bist.sv``, the
  march reads turned into writes) and 102 (``crb_part.sv``, ``bist_ren_q``
  stuck at 1), which remove or add reads whose data no output uses while the
  memory is good.
- Partition 101 (``crb_part_bank.sv``, ``last_write_pair`` of the odd bank
  loaded in every cycle) makes the record follow ``host_pair``, which changes
  only when the next access arrives. The record is used only in the five cycles
  after a host write's slot (age below ``AGE_RECENT``). ``coef_done`` leaves
  three cycles after the slot and the next request may come only after it, so
  the mutant's record can first differ seven cycles after the slot.
- Partition 110 and top 93 (``crb_part_bank.sv``, the queue's ``older`` flag
  updated in every cycle instead of only at a push) change the flag only while
  it is not used. It matters only while both entries are eligible. A queue gets
  at most one calibrated pair per group of nine cycles, and every write slot
  removes one entry, written or dropped by a host access. Both entries are
  therefore valid only in the cycle that decides a slot, just after the push
  that made them two, and that push sets the flag alike in both versions. The
  phase-0 backlog rows of the ``cancel`` run hold the queue in this state in
  every group and do not tell them apart.
- Top 110 (``crb_top_sequencer.sv``, ``accept`` inverted in the ``row_phase``
  logic) changes ``row_phase`` only in cycles where no partition samples it.

The draws ran every survivor against all eleven runs. The reasons above come
from reading the RTL against the interface rules, not from a proof. Partition
mutants 12 and 13 and top mutants 95 and 97 were set aside by the tool's rule
for RAM pins and scan mode, and redrawn.
