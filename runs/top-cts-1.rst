top-cts-1: clock trunk, balanced branches and repair
====================================================

The trunk is built by ``flow/crb_top/trunk.tcl`` ahead of the tree builder,
which then runs only on the leaf nets below the branch buffers::

  crb_top trunk: 26 buffers, leaf nets clock_branch_tap0 clock_branch_tap1
    clock_branch_tap2 clock_branch_tap3 clock_branch_cfg u_output.stage_clk

``flow/crb_top/post_cts.tcl`` adds delay cells ahead of each branch buffer
until its registers reach the mean tap arrival plus the middle of the
partition's internal latency range::

  crb_top balance: partition latency 1.647 ns, target 4.596 ns
  crb_top balance: tap0      203 registers, 2.783 ns to 4.577 ns with 8 cells
  crb_top balance: tap3      103 registers, 2.719 ns to 4.611 ns with 4 cells
  crb_top balance: cfg       228 registers, 1.667 ns to 4.623 ns with 10 cells
  crb_top balance: output    321 registers, 3.242 ns to 4.642 ns with 4 cells

The first attempt had a branch for a control region, which no longer exists
after run top-place-2, and stopped on a group with no registers. The branch
was removed and every core register now hangs from the tap nearest to it.

Repair inserted 218 hold buffers, mostly at ``u_regs`` registers. The
constraints count the AXI4-Lite budget from the mean ``clk_cfg`` arrival of
about 4.7 ns, and the 5% derates on that latency take about 0.45 ns from
setup and as much from hold. A hold buffer (``sg13g2_dlygate4sd3_1``, 0.64 ns)
then sat on the read-address path, whose nand and nor gates drive 0.1 pF from
the west edge to the register file. Read again in a session of its own with
one corner, as sign-off reads it, the path missed:

::

  s_axi_araddr[14] -> u_regs.s_axi_rdata[14]$_DFFE_PN0P_/D
     1.021   13.756 ^ _3742_/Y (sg13g2_nor2_1)
     1.019   15.238 v _4551_/Y (sg13g2_nand2_1)
     0.635   18.150 ^ hold3065/X (sg13g2_dlygate4sd3_1)
                                    -0.267   slack (VIOLATED)

The flow's own session, with both corners and the written constraints, put
the same path at +0.005 ns, because it counts the input delay from the mean
arrival (4.744 ns) and the fresh session from its reference register's late
arrival (5.016 ns). A second round of ``repair_timing_helper`` was added after
the first. In the flow's session it found no setup violation either, so the
difference between the two readings is still open. Run top-cts-2 (after scan
was added in top-place-4) met in both sessions.

.. list-table:: After the tree, placement parasitics, one corner per session
   :header-rows: 1

   * - run
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
     - tap spread, slow
     - block-wide skew, slow / fast
   * - top-cts-1
     - -0.27 ns
     - +0.08 ns
     - +0.05 ns
     - 0.004 ns
     - 0.458 / 0.310 ns
   * - top-cts-2
     - +0.13 ns
     - +0.11 ns
     - +0.03 ns
     - 0.003 ns
     - 0.404 / 0.297 ns

Global routing of top-cts-2 then reported
``[WARNING ODB-0383] u_core_clock_mux.u_mux is marked do not touch and will be
skipped in global connections``. The floorplan had marked the seven clock
cells do-not-touch before the grid was connected, so none of them had a supply
net. The mark was removed (the placement status alone keeps them in place) and
the top was run again from the floorplan.
