signoff-5: release 1.1 signed off
=================================

Run signoff-5 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``082b5b3`` with an empty build folder, at 8 threads for the flow and
6 for each sign-off run. It carries every change of release 1.1 and the two
fixes of the top's setup repair: no setup repair from ``scan_en``
(``5e1db44``, run signoff-3) and the Metal5 capacitance calibrated to
extraction (``082b5b3``, run signoff-4). It took 2 h 28 min and ended with
``make signoff: PASS, both levels signed off and every own script passed``.

.. code-block:: none

   SIGNOFF PASS crb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS crb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels pass in both modes at the slow, typical and fast corners. The
partition's netlist and DEF are the same files as in runs signoff-3 and
signoff-4, and the top's netlist is the same file as in run fix-top-1.

``signoff run --release`` on the same databases, each level with its own
output folder (run release-3), gave SIGNOFF PASS for ``crb_part`` (29 passed)
and ``crb_top`` (30 passed), each with the record check included.

Timing of the top, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.305
     - +1.451
     - +2.131
     - +0.124
     - +0.074
     - +0.068
   * - shift
     - +16.742
     - +17.880
     - +18.579
     - +0.124
     - +0.074
     - +0.068

Results against release 1.0
---------------------------

Every figure of the README's table against release 1.0 (run signoff-2).
Changes of more than 2% or 20 ps are explained below the table.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (1.0)
     - signoff-5 (1.1)
   * - partition setup, slow
     - +0.701 ns
     - +0.681 ns
   * - partition hold, fast
     - +0.022 ns
     - +0.021 ns
   * - top setup, slow
     - +0.302 ns
     - +0.305 ns
   * - top hold, fast, func and shift
     - +0.060 and +0.035 ns
     - +0.068 and +0.068 ns
   * - row time and latency (bench ``workload``)
     - 288 cycles, 9
     - 288 cycles, 9
   * - partition cell area, final
     - 230,365 um2
     - 234,938 um2
   * - top cell area, final
     - 164,132 um2
     - 165,479 um2
   * - cells synthesized, partition and top
     - 10,763 and 4,338
     - 10,763 and 4,338
   * - outlines
     - 763,536 and 3,823,112 um2
     - unchanged
   * - IR drop, partition and top
     - 0.033% and 0.091%
     - 0.030% and 0.091%
   * - power, partition and top (signoff)
     - 2.921 and 26.57 mW
     - 2.920 and 26.21 mW
   * - coverage and mutants
     - as listed in the README
     - unchanged: 100% lines and branches; partition 100% and 90%, top
       100% and 80% by the own bench alone
   * - DRC, LVS, antenna
     - clean (top DRC 1,735 s)
     - clean (top DRC 2,014 s)
   * - core insertion delay, slow and fast
     - 3.883 and 1.767 ns
     - 4.197 and 1.741 ns
   * - core skew in each partition, slow and fast
     - 0.308 and 0.173 ns
     - 0.348 and 0.192 ns
   * - core skew block-wide, slow and fast
     - 0.337 and 0.183 ns
     - 0.575 and 0.207 ns
   * - tap arrivals, slow
     - 2.177 to 2.189 ns (spread 0.012)
     - 2.231 to 2.241 ns (spread 0.010)
   * - tap arrivals, fast
     - 0.964 to 0.971 ns (spread 0.007)
     - 0.922 to 0.926 ns (spread 0.005)
   * - flat timing, setup and hold
     - +0.491 and +0.024 ns
     - +0.333 and +0.022 ns
   * - idle power
     - 11.5% (14.46 mW idle)
     - 11.3% (14.11 mW idle)

- Partition setup (-20 ps) and cell area (+2.0%): the 182 spares and their
  ties (4,064 um2) moved the placement, as in run signoff-3, whose partition
  is the same layout.
- Top hold at fast (+8 ps func, +33 ps shift): the top's repairs now read
  the sign-off RC corners, so hold repair added its cells against the fast
  corner's lower capacitance, as sign-off times it (run signoff-3 read
  +0.085 and +0.084 ns).
- Core insertion at slow (+0.314 ns, 8.1%) and block-wide skew (+0.238 ns at
  slow, +24 ps at fast): the latest register is in the output stage
  (``u_output.gather_data[82]``, 4.197 ns at slow), behind the stage's clock
  gate, a ``sg13g2_slgcp_1`` that drives the wire to the root of the stage's
  tree. Since release 1.1 the clock figures read the slow corner's
  capacitance (run signoff-3: 4.054 ns). In this run that gate drives
  0.17 pF with a 1.07 ns edge and takes 0.84 ns, against 0.14 pF and 0.72 ns
  in run signoff-3, and the stage's root buffer 0.04 ns more; the earliest
  register, ``u_part3/col_data_q[25]``, moved 0.076 ns later. Both figures
  stay inside their limits (5.1 and 0.8 ns).
- Skew in each partition (+40 ps at slow, +19 ps at fast): the partition's
  own skew is 0.341 ns at slow (``measure-clock-part``), against 0.308 ns
  before the spares, and the rest comes from the corner's capacitance.
- Tap arrivals (+0.05 ns at slow, -0.04 ns at fast): the corners'
  capacitance, 12% above and below nominal. The spread fell to 0.010 and
  0.005 ns.
- Flat setup (-0.158 ns): the worst flat path at slow is now a scan data
  hop into ``u_part3/row_amp_q[1]`` (+0.333 ns), which signoff-2's flat
  session read on nominal wires; the AXI4-Lite paths of runs signoff-3 and
  signoff-4 read +0.40 ns and more. The path was not traced further.
- Top power (-1.4%) and top DRC time (+16%, the run shared the machine with
  the partition's release run and the power simulation) need no more.

Project checks
--------------

In the run, all passing:

- the floorplan check (partition utilization 45.9% placed with the spares)
  and the spare counts: 182 spares in 12 regions of the partition (13 or 26
  cells each, 2 or 4 of them flops) and 91 in the top's 4 regions (13 to 32
  cells); the copy of the top without spares failed its check in every
  region, as it must;
- scan shift of both levels (2 and 8 chains, 1,501 and 7,454 flops);
- the four-state reset check on the RTL and on the final netlists (25
  signals known for 800 cycles);
- the clock figures at both corners, and the partition's own skew (0.341 and
  0.184 ns);
- flat timing in both modes at both corners;
- idle power 11.3% of full load (14.11 of 124.74 mW, typical corner, no
  partition clock edge in the idle window);
- ``make measure-part-pins``: every partition pin edge inside the views'
  bounds at all three corners;
- ``make measure-views-check``: every view within 30 ps of flat timing,
  pessimistic beyond 10 ps but for the open row of the partition's earliest
  outputs (0.019, 0.015 and 0.012 ns); the top's views are within 5 ps;
- ``make handoff`` and ``make handoff-sdc-check``: every path group of both
  levels, both modes and all three corners agrees with the sign-off run to
  0.1 ps (``HANDOFF SDC CHECK PASS``);
- the bad cases of the hand-off SDC check (3), the view check and the pin
  edge check failed as they must.
