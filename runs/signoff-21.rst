Run signoff-21: release 1.5 signed off
======================================

Run signoff-21 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``bfb0a6e`` with an empty build folder, at 8 threads, which took 1 h
18 min. Against run signoff-20 the partition input buffers at the top get
their supply connections before they are marked do-not-touch
(``runs/signoff-20.rst``). The partition's final database is
``2688d29865434e61``, that of runs signoff-18 to signoff-20, and the top's is
``ca80630761aa43aa``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``crb_part``
     - SIGNOFF PASS (28 passed)
   * - ``crb_top``
     - SIGNOFF PASS (29 passed)
   * - ``make signoff``
     - PASS, both levels signed off and every own script passed

The strict antenna deck found only the partition's marginal gate, at
partition coordinates (509.98, 190.3), in both GDS files::

   strict antenna crb_part: 8 items, 2 gate shapes at or over 200, 0 over 220, 0 items of other rules
   strict antenna crb_top: 8 items, 2 gate shapes at or over 200, 0 over 220, 0 items of other rules

The top's final database differs from that of run signoff-20, whose
buffers had no supply nets, and its figures moved by a few picoseconds
(setup +0.273 ns in both, hold at fast +0.056 ns against +0.061 ns, tap
spread at slow 0.034 ns against 0.035 ns). Where the two layouts differ was
not traced.

``signoff run --release`` on the same databases is run release-10. The
bench there is that of commit ``205cf27``, whose ``reset`` test also checks
a core reset in test mode (``runs/mutant-11.rst``), since the draw of this
run left top mutant 11 alive (29 of 30, 96.7%). The layout does not depend
on the bench.

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_part``
     - ``crb_top``
   * - setup at slow, functional
     - +0.118 ns
     - +0.273 ns
   * - hold at fast, functional and shift
     - +0.033 and +0.033 ns
     - +0.056 and +0.059 ns
   * - worst clock edge
     - 64.2 ps
     - 82.0 ps
   * - IR drop
     - 0.028%
     - 0.107%
   * - cell area
     - 236,427 um2
     - 175,179 um2
   * - flat timing, worst of the top's six sessions
     -
     - setup +0.134 ns, hold +0.034 ns
   * - idle power
     -
     - 11.2% of full load (14.29 of 127.61 mW)

Release run release-10, ``signoff run --release`` in a clone of commit
``da25e9a`` on this run's build folder, each level with its own output
folder:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - mutants, all and control (by the bench alone)
   * - ``crb_part``
     - SIGNOFF PASS (29 passed, record included)
     - 96.7% (29 of 30) and 90%
   * - ``crb_top``
     - SIGNOFF PASS (30 passed, record included)
     - 100% (30 of 30) and 80%

The first attempt, on commit ``205cf27``, failed ``record`` at the
partition, since ``runs/signoff.csv`` in that clone still held release 1.4's
figures; commit ``da25e9a`` carries this run's. The partition's draw in
release-10 left mutant 14 (``bist_check_q`` stuck at 0) alive, which the
draw of this run had not held. No test for it was written in this release.
