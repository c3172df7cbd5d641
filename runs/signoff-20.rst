Run signoff-20: the top's new buffers had no supply
===================================================

Run signoff-20 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``ca5df51`` with an empty build folder, at 8 threads, which took 1 h
21 min. Against run signoff-19 the top buffers every partition input whose
driver is far from its pin and allows ten rounds of antenna repair after
detailed routing (``runs/top-final-5.rst``, ``runs/top-final-6.rst``). The
partition's final database is ``2688d29865434e61``, equal to signoff-19's,
and the top's is ``fc1d5aaa518b3cfc``, equal to that of run top-final-6.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - missed
   * - ``crb_part``
     - SIGNOFF PASS (28 passed)
     -
   * - ``crb_top``
     - SIGNOFF FAIL (27 passed)
     - grid, ir
   * - ``make signoff``
     - FAIL
     - ``crb_top``

Every project script passed, the strict antenna deck among them, now with
only the partition's marginal gate at 200.8 in both GDS files::

   strict antenna crb_top: 8 items, 2 gate shapes at or over 200, 0 over 220, 0 items of other rules

The top missed its grid and IR checks::

   pins: 714 supply pins are on no net of their kind (global_connect ties cells that were added late): antenna_buffer4035/VDD, antenna_buffer4035/VSS, ...
   ir: the current of antenna_buffer4035, antenna_buffer4036, antenna_buffer4037 and 354 more cannot be counted, since their supply pins are on no supply net

The 714 pins are the supplies of the 357 partition input buffers.
``flow/crb_top/antennas.tcl`` set their do-not-touch flag before it called
``global_connect``, and a do-not-touch instance takes no new connection. The
script now connects them first (commit ``bfb0a6e``). Run on the tree database
of run signoff-19, the script leaves none of the 2,890 supply pins of its
added cells open, and 714 before the change. Placement and routing do not
depend on the order, so the next run should give the same wires.

Figures of this run:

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
     - +0.061 and +0.058 ns
   * - worst clock edge
     - 64.2 ps
     - 82.0 ps
   * - cell area
     - 236,427 um2
     - 175,260 um2
