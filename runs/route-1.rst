route-1: global routing fails over the even banks
=================================================

Global routing of the cts-1 database (core 1084.80 x 752.22 um, 60 um
between the even coefficient bank and the even history bank, halos only)
stopped after its extra iterations::

  Metal2           49177         23358           47.50%             1 /  4 / 708
  Metal3           83675         38200           45.65%             5 /  1 / 614
  Metal4          119973         20460           17.05%             1 /  5 / 715
  Metal5          144946         22727           15.68%             7 /  1 / 293
  Total           397771        104745           26.33%            14 / 11 / 2330
  [ERROR GRT-0116] Global routing finished with congestion.

Total usage was only 26%. Sorting the 1,489 congested cells of the report by
place showed where the overflow sat:

.. list-table::
   :header-rows: 1

   * - region
     - overflow
   * - over the even history bank
     - 1,285
   * - over the even coefficient bank
     - 795
   * - halos of those two banks
     - 250
   * - anywhere else
     - 0

Cause: the north interface logic lies in the north-east corner, closed by the
even coefficient bank to the west and the even history bank to the south. Its
nets to the datapath and to the south bank (coefficient write data and read
data, BIST, pixels) had only the 60 um of halo between the two banks, and the
router pushed the rest across the banks, where the cells have no capacity.

Fix: a routing channel of 60 um between the halos of each coefficient bank and
its history bank (``CRB_PART_BANK_CHANNEL``), north and south. The core grows
by 120 um to 873.18 um. Run route-2 has the result.

.. list-table::
   :header-rows: 1

   * - run
     - core height
     - overflow
     - setup WNS, slow
     - hold WNS, fast
   * - route-1 (global route)
     - 752.22 um
     - 2,330
     - not reached
     - not reached
   * - cts-2
     - 873.18 um
     - 
     - +0.768 ns
     - +0.049 ns
   * - route-2 (global route)
     - 873.18 um
     - 0
     - +0.76 ns (worst of both corners)
     - 

Placement WNS also moved, from +0.301 to +1.288 ns at the slow corner. We
have not traced which paths gained.
