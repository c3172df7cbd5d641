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
       the clocks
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

The mutant check passes its bars (30 of 30 over all modules, 16 of 20 in
control logic, run of the bench as committed). Four control mutants survive.
We believe that no test at the ports can catch them:

- 93 (``crb_part_bank.sv``, ``keep`` stuck at 1) changes only which queue
  entry counts as the older one. Both entries are valid only in the cycle that
  decides a slot, where the flag is already right.
- 110 (``crb_top_sequencer.sv``, ``accept`` inverted in the ``row_phase``
  logic) changes ``row_phase`` only in cycles where no partition samples it.
- 100 (``crb_top_bist.sv``) and 102 (``crb_part.sv``, ``bist_ren_q`` stuck at
  1) remove or add SRAM reads whose data no output uses. A faulty memory model
  would be needed to see them.

That reasoning was checked by running each mutant on one instance against the
runs, not by a proof.
