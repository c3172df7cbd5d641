Run top-final-6: the top with partition input buffers and ten antenna rounds
============================================================================

Run top-final-6 rebuilds the top from its tree database of run signoff-19
with commit ``ca5df51``, at 6 threads, as run top-final-5 did
(``runs/top-final-5.rst``). Against that run the repair after global routing
runs once more with a margin of 30%, and the repair after detailed routing
may take ten rounds. The top's final database is ``fc1d5aaa518b3cfc``.

The margin found nothing to repair on the global routes::

   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

The global routes, and the first five rounds after detailed routing, were
therefore those of run top-final-5. The sixth and seventh rounds found two
nets each and put in 9 and 4 diodes, and the check after the seventh found
none. It is the extra rounds, not the margin, that cleared the layout.

Signoff's antenna, parasitics, slack, electrical and clocks groups passed
(setup +0.273 ns, hold +0.058 ns). The strict deck passed the top's GDS with
only the partition's own marginal gate::

   strict antenna crb_top: 8 items, 2 gate shapes at or over 200, 0 over 220, 0 items of other rules
   PASS strict_antenna_crb_top

The other groups, flat timing and the other project scripts were not run on
this database. A clean ``make signoff`` of ``ca5df51`` (run signoff-20) was
started beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-19
     - top-final-5
     - top-final-6
   * - gates over 220, strict deck, top GDS
     - 2 (partition)
     - 3 (top)
     - 0
   * - nets over 200, signoff's antenna check
     - 0
     - 2
     - 0
   * - rounds of repair after detailed routing
     - 2
     - 5 (all)
     - 7
   * - setup at slow, hold at fast (signoff)
     - +0.288, +0.078 ns
     - +0.273, +0.054 ns
     - +0.273, +0.058 ns
