synth-2: the outline is bound by the macros
===========================================

After an RTL update the flow rebuilt synthesis, floorplan and placement on its
own, because the input hash of the synthesis stage had changed. Synthesis gave
10,767 cells: 4 SRAMs, 624 ABC buffers and 10,139 standard cells without them
(1,501 flops, 150,922 um2 without buffers).

The outline script derived the height from that area and found the macro
column at the east end taller::

  crb_part outline: area gives 642.60 um, macro stack needs 751.50 um
  crb_part outline: logic 150922 um2, scan 21787 um2, final 203797 um2, macros 301402 um2
  crb_part outline: die 1104.00 x 767.34 um, core 1084.80 x 752.22 um

The 52% target would need 203,797 / 0.52 = 391,900 um2 of free core, but the
macro column leaves 514,606 um2. The final utilization will therefore be about
40% unless the outline or the logic changes. This is recorded in the floorplan
notes as an open point. Placement on this outline (run place-3):

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, slow
     - setup TNS, slow
     - hold WNS, fast
     - utilization
   * - place-3
     - +0.301 ns
     - 0
     - -0.217 ns
     - 33.3%

The worst setup path is the gain multiply of the odd lane (pair cycle 4),
from ``gain_third[11]`` to ``product_sum[17]``: a gain bit that gates a whole
row of partial products, buffered twice, then 16 levels of the carry-save
tree. It meets with 0.30 ns.
