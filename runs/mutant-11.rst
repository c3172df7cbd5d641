mutant-11: core reset in test mode
==================================

The top's mutant draw had one survivor over all modules::

   survivor 11 (all): rtl/crb_core_reset_sync.sv:34: u_core_reset_sync.raw_rst_n stuck at 0 at pin A1 of u_core_reset_sync.u_bypass

With ``test_mode`` at 1 this mutant holds the top's core logic in reset
whatever ``rst_core_n`` does. The bench kept ``test_mode`` at 0 in every run,
so nothing saw the bypass.

Fix
---

The ``reset`` test now ends with a test mode phase (*Testbench*, section
"Test mode reset"). It raises ``test_mode`` with ``rst_core_n`` high and
expects ``ROW`` and a coefficient word unchanged afterwards, then holds
``rst_core_n`` low in test mode with the pixel and column outputs at 0, and
after the release expects ``ROW`` at 0 and coefficient writes and reads
answered OKAY. ``clk_scan`` stays low, because ``designs/crb_top.json`` gives
it no period. A first version that ran ``clk_scan`` in step with ``clk_cfg``
passed every run but failed the bench check itself::

   fail clock/clk_scan: period_ns is null; the runs applied 14.28 ns

Runs
----

Each ran from the project's root (the mutated copy from its own root) with
``--only bench`` or ``--only mutants`` and an ``--out`` folder of its own. The
mutated copy is the working tree with ``.A1 (raw_rst_n)`` replaced by ``.A1
(1'b0)`` in ``rtl/crb_core_reset_sync.sv``. On it the shared run fails::

   ERROR at cycle 28731: after test mode with rst_core_n high, ROW reads 0x00000000, expected 0x00000001
   1 errors
   BENCH FAIL after test mode with rst_core_n high, ROW reads 0x00000000, expected 0x00000001

.. list-table::
   :header-rows: 1

   * - run
     - bench before
     - bench now
   * - ``crb_top`` bench, real RTL
     - 17 of 17 items
     - 17 of 17 items
   * - ``crb_top`` bench, mutated copy
     - not run
     - 16 of 17 items, ``+test=reset,resetentry +seed=1`` fails
   * - ``crb_part`` bench, real RTL
     - not run
     - 14 of 14 items
   * - ``crb_top`` mutants
     - 11 a survivor (the earlier draw)
     - 11 caught by ``+test=reset,resetentry +seed=1``

The new draw reports::

   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 2 set aside)

The control survivors are 93, 102 and 110, as before. The shared run
simulates 496 us where it simulated 491 us.

Not checked
-----------

The phase does not check ``dither_sign`` or any behaviour that needs a clock
edge in test mode. The output checks while ``rst_core_n`` is low were not
seen to fail, because the outputs are already 0 when the phase starts.
Coverage and gate-level simulation were not run.
