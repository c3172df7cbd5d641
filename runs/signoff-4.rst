signoff-4: stopped after the top's layout, setup missed in the flow
===================================================================

Run signoff-4 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``3e4915b`` with an empty build folder, which carries the fix of run
signoff-3 (no setup repair from ``scan_en`` in the top's flow constraints).
It was stopped on purpose after the top's final stage, before sign-off,
because the flow's own final report already showed the setup miss again:

.. code-block:: none

   finish report_worst_slack
   worst slack max -0.33
   Startpoint: s_axi_awaddr[13] (input port clocked by clk_cfg)
   Endpoint: u_regs.request_column[3]$_DFFE_PN0P_

The partition built as in run signoff-3 and was not signed off in this run.

Cause
-----

The fix worked as far as it reached: the repair after global routing found no
setup violation (``RSZ-0098``), where signoff-3 had stopped on 1,314
scan-enable endpoints. The flow's timing at global routing then put the path
at +0.38 ns, and after detailed routing and extraction at -0.33 ns.

The difference sits on two long nets. ``_1270_``, driven by a
``sg13g2_nor4_2`` beside the AXI4-Lite ports at x = 17 um, runs 648 um to its
load on Metal5. The global route estimate gave it 0.056 pF, extraction
0.168 pF, and the driver's edge grew from 0.90 to 2.22 ns.

A probe on the run's databases compared every net's wire capacitance at
global routing (``estimate_parasitics -global_routing``, platform layer
values) with the final extraction, at the slow corner:

.. list-table:: Extracted over estimated wire capacitance, by half-perimeter, run signoff-4
   :header-rows: 1

   * - half-perimeter
     - nets
     - median
     - tenth to ninetieth percentile
   * - 0 to 50 um
     - 3,508
     - 0.58
     - 0.25 to 0.93
   * - 100 to 200 um
     - 278
     - 0.88
     - 0.73 to 1.09
   * - 400 to 800 um
     - 116
     - 1.03
     - 0.62 to 2.35
   * - above 800 um
     - 744
     - 1.07
     - 0.64 to 2.47

The nets of the upper tail are routed on Metal5 in the global route guides.
The platform gives Metal5 0.086 fF/um, while the 306 nets routed mostly on
Metal5 extracted at 0.221 fF/um (median; 0.156 to 0.261 from the tenth to
the ninetieth percentile). Metal2 to Metal4 read at or below their estimates.

Fix
---

Commit ``082b5b3`` gives the top's repairs after the tree and after global
routing the Metal5 median, 0.221 fF/um, before the sign-off corner scaling
(``flow/crb_top/rc_corners.tcl``). The partition's flow is unchanged.

A build of the top with the fix (run fix-top-1: a clone of ``082b5b3`` with
the partition of this run, ``make crb_top-final`` at 8 threads) repaired 121
capacitance violations on long nets with 115 buffers after global routing,
and six setup endpoints to +0.061 ns in the flow's timing. Routed, the
flow's final report read setup +0.41 ns and hold +0.04 ns. On that database,
``signoff run --only slack,electrical,clocks,sdc`` passed all four checks
(setup +0.305 ns, hold +0.068 ns), and ``make measure-flat`` passed in both
modes at both corners (setup +0.333 ns, hold +0.022 ns). It is not a
sign-off run: the other checks were not run on it.
