Run signoff-17: release 1.5 built clean, one gate over the strict antenna bar
==============================================================================

Run signoff-17 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``91548fc`` with an empty build folder, at 8 threads (1 h 18 min). It
is the first clean build of release 1.5, whose RTL moves the core reset entry
to the fifth ``clk_core`` edge and closes the register file's windows on the
synchronizer's warning (``runs/reset-window-1.rst``), with the partition's
ECO stage of run final-4. The partition's final database
(``7a53c50ad7adaa8c``) equals the working build's after run final-4, and the
top's is ``0179102c3f693e58``.

Both sign-off runs passed, and every project script but one::

   SIGNOFF PASS crb_part: 28 passed
   SIGNOFF PASS crb_top: 29 passed
   strict antenna crb_part: 18 items, 4 gate shapes at or over 200, 2 over 220, 0 items of other rules
     gate in cell crb_part at (383.925, 86.890): cumulative metal ratio 222.6, 200 crossed at Metal3, over the standing bar
     gate in cell crb_part at (383.925, 84.865): cumulative metal ratio 222.6, 200 crossed at Metal3, over the standing bar
   FAIL strict_antenna_crb_part: 2 gate shapes over 220, 0 items of other rules
   make signoff: FAIL: antenna-strict

The top's check failed on the same two shapes inside its partitions.

Cause and fix
-------------

The two shapes are one gate inside the SRAM ``u_odd_coefficients``, 2 um
west of the pins ``A_ADDR[6]`` (driven from 250 um away through a hold delay
cell) and ``A_BIST_ADDR[6]`` (180 um away). The kit's deck and signoff's
antenna check pass the net, and the strict deck, which counts the SRAM's own
wiring and the route together, reads 222.6 against the 220 that may stand.
Neither net has a diode. The partition's ECO stage now puts an
``sg13g2_buf_8`` beside each of the two pins, whose input gate (0.725 um2
against the SRAM pin's 0.201 um2) ends the long wire. On the same routed
partition, rebuilt from its ECO stage in the working build, the strict deck
then read::

   strict antenna crb_part: 8 items, 2 gate shapes at or over 200, 0 over 220, 0 items of other rules
   PASS strict_antenna_crb_part

Figures of the run, which the release run replaces:

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_part``
     - ``crb_top``
   * - setup at slow, functional
     - +0.075 ns
     - +0.495 ns
   * - hold at fast, functional and shift
     - +0.033 and +0.033 ns
     - +0.076 and +0.040 ns
   * - synthesized cells
     - 10,715
     - 4,435

Not checked here: the strict deck on the top with the new partition, which
the release run gives.
