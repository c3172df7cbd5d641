signoff-1: make signoff from a clean checkout
=============================================

We cloned commit ``7529fcf`` into a fresh folder with an empty build folder
and ran ``make signoff SIGNOFF_ARGS=--record`` (2 hours 9 minutes, flows at 8
threads, both sign-off runs at 6). It rebuilt both levels from RTL, ran both
sign-off runs beside the project's scripts, and ended with::

  SIGNOFF PASS crb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS crb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  make signoff: FAIL: measure-power

The lock check does not apply in a clone that has no locked files beside it,
and the record check does not apply to a run that writes the record. The
partition's final netlist was byte for byte the one of run closure-1, and the
top's was that of the top rebuilt after closure-1 with the last margin.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``crb_part-check``
     - pass, 45.0% utilization at placement
   * - ``scan-shift``
     - pass, both levels, and the broken chain is caught
   * - ``measure-reset``, ``measure-reset-netlist``
     - pass, 25 signals known for 800 cycles
   * - ``measure-clock``, ``measure-clock-part``
     - pass at slow and fast (block-wide skew 0.425 and 0.248 ns)
   * - ``measure-flat``
     - pass, both modes at slow and fast
   * - ``measure-power``
     - failed: ``read_saif`` stopped at ``(INSTANCE $unnamedudp1``

Verilator had dumped an unnamed primitive inside the cell model of one scan
flop in each partition. The SAIF window step now leaves such instances out
(commit ``dacb2d7``). We then ran ``make measure-power`` alone in the same
clone, on the same databases, at that commit::

  FIGURE load_cell_power_mw 124.9169
  FIGURE idle_cell_power_mw 13.6137
  POWER PASS: idle is 10.9% of full load, limit 15%

A whole ``make signoff`` at the current commit has not been run.
