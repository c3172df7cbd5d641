place-1: first placement of the full partition
==============================================

First synthesis of the complete ``crb_part`` RTL, then floorplan and placement
with the stock, wirelength-driven global placer (``GPL_TIMING_DRIVEN = 0``).

Synthesis gave 10,312 cells, of which 4 are SRAMs and 631 are ABC buffers, so
9,677 standard cells without buffers (1,409 flops, 151,362 um2 of standard
cells). That is well below the 17,000 cells per partition of the plan.

The worst setup path at the slow corner ran from the north input register
``row_start_q`` to the address register of the odd coefficient bank, across the
whole partition::

  5    0.10    0.51    0.46    0.71 v fanout2510/X (sg13g2_buf_1)
  3    0.15    1.43    1.14    3.57 v _08613_/Y (sg13g2_nand2_1)
  3    0.15    1.42    1.63    7.17 v _09771_/Y (sg13g2_nand2_1)
                                  8.20   data arrival time
                                 -1.72   slack (VIOLATED)

Cause: the scheduler's logic sat near the north pins while the address
register lies at the pins of the south bank, and single-drive NAND gates drove
0.15 pF of wire each. Nothing in the stock placement sizes or buffers these
nets before detailed placement.

Fix: timing-driven global placement (``GPL_TIMING_DRIVEN = 1``), which
buffers and sizes virtually during placement and weights the critical nets.
Run place-2 has the result.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, slow
     - setup TNS, slow
     - hold WNS, fast
   * - place-1
     - -1.716 ns
     - -29.253 ns
     - -0.228 ns
   * - place-2
     - +0.701 ns
     - 0
     - -0.208 ns

Hold is read with ideal clocks before the tree. The misses are the SRAM
inputs (address and data hold of about 0.3 ns at the fast corner) and are
left to hold repair after the tree.
