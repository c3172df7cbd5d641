top-route-2: global route stops in the south strip
==================================================

The first global route of runs top-route-1 and top-route-2 had no overflow
(23 to 28% of the resources used), but the incremental route that follows a
repair stopped both times, once after antenna repair and once after hold
repair::

  global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report of the first route listed one gcell that needed the
extra iterations, in the south strip under ``u_part0``, beside the
``col_sel`` pins::

  violation type: Horizontal congestion
    srcs: net:net31 net:net42 net:net75 net:net135 net:net141 net:net155
    comment: capacity:5 usage:6 overflow:1
    bbox = (813.6000, 14.4000) - (820.8000, 21.6000) on Layer -

Each partition has 62 column-bus pins within 45 um of its south edge. Their
port buffers and the diodes at the partition inputs fill the three rows of the
20 um strip over about twice that width, so the nets run sideways there. The
top inherited the partition's layer adjustments (0.65 on Metal2, 0.5 on
Metal3), which leave that strip almost no spare horizontal track, and the
incremental router, unlike the first route, runs no extra iterations.

The top uses under a third of its routing, so ``flow/crb_top/route_setup.tcl``
lowers both adjustments to 0.3 before global routing. The placement keeps
the floorplan's adjustments.

.. list-table:: Global route
   :header-rows: 1

   * - run
     - adjustments, Metal2 / Metal3
     - overflow, first route
     - incremental routes
     - usage
   * - top-route-2
     - 0.65 / 0.5
     - 0
     - GRT-0232 after hold repair
     - 28.4%
   * - top-route-3
     - 0.3 / 0.3
     - 0
     - completed, 14 diodes from antenna repair
     - 23.4%

After top-route-3's repair the flow's session reported a setup slack of
+0.052 ns and a hold slack of +0.050 ns over both corners, with 7,082 cells
and 153,790 um2 of standard cells.
