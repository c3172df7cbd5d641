Run top-final-5: partition input buffers, tried on the top of run signoff-19
===========================================================================

Run top-final-5 rebuilds the top from its tree database of run signoff-19
(``runs/signoff-19.rst``) with commit ``844546b``, at 6 threads, in a copy of
that run's build folder. Before global routing, every partition input whose
driver stands more than 40 um from its pin gets a ``sg13g2_buf_2`` beside the
pin (357 buffers), so that no long top wire hangs on a partition gate. The
partition is that of run signoff-19. Its views were written again from the
same database. The top's final database is ``d051d7d867e23430``.

Results
-------

The partition gates are clean. The strict deck no longer lists any gate
behind a partition pin, and the partition's own marginal gate (200.8) is
unchanged. Signoff's parasitics, slack, electrical and clocks groups passed
(setup +0.273 ns, hold +0.054 ns). Two top nets now break the antenna rule,
both in signoff's check and in the strict deck::

   fail nets: 2 nets break an antenna rule: net3129 on Metal3 at u_tap1.part_coef_addr[2]$_DFF_PN0_/D (ratio 484.23, at most 200.00), net3038 on Metal3 at u_tap2.part_coef_wdata[43]$_DFF_PN0_/D (ratio 426.01, at most 200.00)
   strict antenna crb_top: 38 items, 8 gate shapes at or over 200, 6 over 220, 0 items of other rules

Both nets carry a coefficient address or data bit from one buffer to the
taps of two partitions, over 800 to 950 um of Metal3. The detailed router
had changed layers twice along each of them, so the gate's side of the
Metal3 reached neither the driver nor a diode. The flow's repair after
detailed routing ran all five of its rounds: the first found 12 nets, the
later ones one or two, each round clearing one net and breaking another.
Run signoff-19 had 8, then 1, then none. A clean build of ``844546b``,
started beside this run, followed it line for line into the same rounds
and was stopped.

Next
----

Commit ``ca5df51`` runs the repair once more after global routing with a
margin of 30%, before the detailed router reads the routes, and allows ten
rounds after detailed routing. Run top-final-6 tries it on the same tree
database.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-19
     - top-final-5
   * - partition gates over 220 (strict deck)
     - 2 (four gate shapes)
     - 0
   * - top nets over 200 (signoff's antenna check)
     - 0
     - 2
   * - setup at slow, hold at fast (signoff)
     - +0.288 ns, +0.078 ns
     - +0.273 ns, +0.054 ns
