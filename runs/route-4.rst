route-3 to route-5: partition outline for the 52% target
=========================================================

With ``CAL_WEIGHTS`` at 4 the partition synthesizes to 10,767 cells and
150,922 um2 of logic (synth-3), half of the plan's estimate. At the old
15-pitch width (1104 um) the macro column set the height and the final
utilization came to about 32%. We narrowed the partition and shortened the
macro column (halos of 20 um) so that the area sets the height again.

The first narrow outline kept the history banks at the east end of the middle
band. The north interface logic then sat in a corner closed by the even
coefficient bank to the west and the even history bank to the south, and every
net between it and the datapath passed through the channel between the two
banks. Global routing failed at both widths that we tried::

  [ERROR GRT-0116] Global routing finished with congestion.
  Total           370863        101420           27.35%             4 /  4 / 805

The overflow lay over the two even banks and in the channel between them
(``congestion.rpt``, route-3). We moved both history banks to the west end of
the middle band and cut the bank channels to 20 um. The east end of the middle
band is then open from the north pins to the south pins, and the datapath sits
between the coefficient banks' pin edges.

.. list-table::
   :header-rows: 1

   * - run
     - step (pitches)
     - history banks
     - overflow
     - setup slack at global route
     - utilization at global route
   * - route-3
     - 14 (1028.4 um)
     - east
     - 805
     - not reached
     - not reached
   * - route-4
     - 13 (952.8 um)
     - west
     - 0
     - +0.181 ns
     - 56.5%
   * - route-5
     - 14 (1028.4 um)
     - west
     - 0
     - +0.615 ns
     - 52.8%

We keep the 13-pitch step, which gives a block close to 4:1 with the plan's
170 um strip. Route-4 showed that the tree, hold buffers and repair add 29% to
the synthesized logic and scan area (222,373 um2 against 172,709 um2), not the
18% assumed so far, so the outline script now uses a growth factor of 1.30. That
gives a core about 40 um taller than route-4's and a final utilization near
52%. Both runs had scan flops swapped but no chains stitched, and neither went
to detailed routing.
