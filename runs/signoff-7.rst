signoff-7: release 1.2 signed off on revision 0.1.4, every own check passed
==========================================================================

Run signoff-7 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``2f7b89f`` with an empty build folder, at 8 threads for the flow and
6 for each sign-off run. Every cell view came from the kit in ``PDK_ROOT``,
revision 0.1.4. It took 1 h 51 min and ended with
``make signoff: PASS, both levels signed off and every own script passed``.

.. code-block:: none

   SIGNOFF PASS crb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS crb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels pass in both modes at the slow, typical and fast corners. Every
project script that ``make signoff`` runs passed on the same databases:
floorplan and spare checks, scan shift, the four-state reset check on the RTL
and on the laid-out netlists, clocks at both levels, flat timing, idle power,
partition pin edges and the Liberty views check, then ``make handoff``,
``make handoff-sdc-check`` and the bad cases of the hand-off SDC check, the
views check, the clock measure, the partition pin check and the top's spare
check, each of which failed as it must. ``signoff run --release`` on the same
databases, each level with its own output folder (run release-5), gave
SIGNOFF PASS for ``crb_part`` (29 passed) and ``crb_top`` (30 passed), each
with the record check included; the own bench alone killed 96.7% of all and
90% of the control mutants in the partition, 100% and 80% in the top.

What changed since run signoff-6
--------------------------------

Run signoff-6 (commit ``427b631``) signed off both levels but missed four own
checks. Commit ``ebebaa7`` fixed the broken-chain case of the scan shift, and
commit ``2f7b89f``:

- writes an early Liberty view beside every late view of both levels
  (``scripts/measure/early_view.tcl``). A view has one clock-to-output arc per
  output, written from late arrivals, and the capacitance ranges of revision
  0.1.4 put the early clock inside a level up to 0.1 ns ahead of the late
  one. The early view is written in an OpenSTA session of its own that reads
  a build copy of the kit's cell Liberty with every capacitance range at its
  lower end (``make early-liberty``) and the fastest clock edge, and keeps the
  late view's pins and checks. The views check reads each pair as the
  maximum and the minimum library;
- lets the top's hold repair at the fast corner read the partition's early
  view;
- takes new partition pin edge bounds from the top of run signoff-6
  (``make part-edges``): ``clk_core`` 0.116 to 0.161 ns at slow, 0.066 to
  0.105 at typical and 0.041 to 0.072 at fast.

The partition's flow inputs did not change, and its final database is byte
for byte that of run signoff-6 (same sign-off figures to the last digit). The
top was built again on the new partition views.

Timing, worst slack in ns
-------------------------

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``crb_part`` func
     - +0.738
     - +1.257
     - +1.519
     - +0.162
     - +0.092
     - +0.021
   * - ``crb_part`` shift
     - +25.731
     - +27.330
     - +28.241
     - +0.162
     - +0.092
     - +0.022
   * - ``crb_top`` func
     - +0.054
     - +1.307
     - +2.063
     - +0.268
     - +0.106
     - +0.024
   * - ``crb_top`` shift
     - +16.179
     - +17.576
     - +18.417
     - +0.234
     - +0.100
     - +0.020

Slack before and after the move to revision 0.1.4, worst over both modes:

.. list-table::
   :header-rows: 1

   * - level
     - 1.1 on 0.1.3 (signoff-5)
     - 1.1 timed with 0.1.4 (kit-lib-1)
     - first 1.2 build (signoff-6)
     - 1.2 (signoff-7)
   * - ``crb_part`` setup
     - +0.681
     - +0.642
     - +0.738
     - +0.738
   * - ``crb_part`` hold
     - +0.021
     - -0.007
     - +0.021
     - +0.021
   * - ``crb_top`` setup
     - +0.305
     - +0.276
     - +0.072
     - +0.054
   * - ``crb_top`` hold
     - +0.068
     - +0.034
     - +0.029
     - +0.020

Results against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (1.1, cells 0.1.3)
     - signoff-7 (1.2, cells 0.1.4)
   * - partition setup, slow
     - +0.681 ns
     - +0.738 ns
   * - partition hold, fast
     - +0.021 ns
     - +0.021 ns
   * - top setup, slow
     - +0.305 ns
     - +0.054 ns
   * - top hold, fast, func and shift
     - +0.068 and +0.068 ns
     - +0.024 and +0.020 ns
   * - row time and latency (bench ``workload``)
     - 288 cycles, 9
     - 288 cycles, 9
   * - partition cell area, final
     - 234,938 um2 (54.3%)
     - 235,948 um2 (54.5%)
   * - partition utilization at placement, with spares
     - 45.9%
     - 45.9%
   * - top cell area, final
     - 165,479 um2
     - 169,091 um2
   * - cells synthesized, partition and top
     - 10,763 and 4,338
     - 10,763 and 4,338
   * - IR drop, partition and top
     - 0.030% and 0.091%
     - 0.032% and 0.110%
   * - power, partition and top (signoff)
     - 2.920 and 26.21 mW
     - 2.980 and 26.24 mW
   * - DRC, LVS, antenna
     - clean (top DRC 2,014 s)
     - clean (top DRC 1,576 s)
   * - worst clock transition, slow, top and partition
     - 1.086 ns (output gate) and 0.181 ns, read with 0.1.4 in run kit-move-1
     - 0.250 and 0.213 ns
   * - core insertion delay, slow and fast
     - 4.197 and 1.741 ns
     - 4.082 and 1.788 ns
   * - core skew in each partition, slow and fast
     - 0.348 and 0.192 ns
     - 0.421 and 0.213 ns
   * - core skew block-wide, slow and fast
     - 0.575 and 0.207 ns
     - 0.466 and 0.224 ns
   * - tap arrivals, slow
     - 2.231 to 2.241 ns (spread 0.010)
     - 2.222 to 2.272 ns (spread 0.050)
   * - tap arrivals, fast
     - 0.922 to 0.926 ns (spread 0.005)
     - 0.931 to 0.945 ns (spread 0.013)
   * - flat timing, setup and hold
     - +0.333 and +0.022 ns
     - +0.019 and +0.004 ns
   * - idle power
     - 11.3% (14.11 of 124.74 mW)
     - 10.9% (13.87 of 127.09 mW)
   * - Liberty views against flat timing, worst optimism
     - partition output min 0.019 ns (open row), top 0.005 ns
     - 0.005 ns (top output max); every pair passes
   * - hand-off SDC check
     - every group within 0.1 ps
     - every group within 0.1 ps, kit Liberty 0.1.4
   * - spares, partition and top
     - 182 in 12 regions, 91 in 4
     - unchanged

Changes of more than 2% or 20 ps:

- Partition setup (+57 ps): a new placement and tree on the 0.1.4 views
  (run kit-move-1). The worst path is still an SRAM read
  (``u_odd_coefficients`` ``A_DOUT[50]`` into ``odd_coefficient[50]``).
- Partition hold: the same figure, reached differently. The build before its
  ECO read -0.013 ns at fast, and the ECO on the extracted routed partition
  added two delay cells (``runs/kit-move-1.rst``).
- Top setup (-251 ps): the worst path is a scan hop in the functional mode,
  from the lockup latch ``scan_lockup_4_0`` (open on the falling edge) into
  ``u_part2/scan_in[0]``. Inside the partition, shift-mode hold repair put a
  ``dlygate4sd3_1`` on that input, which drives 0.12 pF and takes 1.29 ns at
  slow in flat timing. The functional mode times the hop as a half-cycle
  path, although ``scan_en`` is held at 0 there and the scan input of the
  first flop is not selected. The constraints are pessimistic for this path,
  not wrong, so it stays timed. Against run signoff-6 (+0.072 ns) the hop
  lost 18 ps with the top's new placement.
- Top hold (-44 and -48 ps): the worst path in both modes is the input
  ``row_sync`` into ``u_sequencer.row_sync_q`` at fast. The capacitance
  ranges widen the early and late clock spread to that register, while the
  input is timed from the mean arrival at the block's registers.
- Top cell area (+2.2%): hold repair inserted 316 buffers after the tree, 44
  in the shift-mode repair and 133 after global routing, against 159 and 37
  (and the shift repair) in run signoff-5, against the wider early and late
  spread; the early partition view at fast asks for more hold on the paths
  out of the partitions as well (run signoff-6: 304 and 95).
- Partition power (+2.0%): the same workload on the new layout; its cause was
  not traced.
- IR drop (top +0.019 points, partition +0.002): the grid has the same straps
  and the same via cut count on every layer (counted in run signoff-6 on that
  run's databases, with the same grid scripts). The rest was not traced.
- Worst clock transition: the output stage's gate now drives a buffer beside
  it (``flow/clock_gate_roots.tcl``, the gate's tree root lay 515 um away in
  run signoff-6). The worst pin is now at 0.250 ns in the top.
- Insertion at slow (-115 ps) and block-wide skew (-109 ps at slow): the
  output stage's registers no longer set the latest arrival. Neither came
  back to release 1.0's 0.337 ns and 3.883 ns, because the partition's own
  tree spreads 0.427 ns at slow (``measure-clock-part``): the calibration
  gate's branch reaches ``u_even_lms.captured_decisions[0]`` at 1.83 ns and
  the register branch, behind four delay buffers at the root, reaches
  ``odd_coefficient[0]`` at 2.26 ns (read in run signoff-6 on the same
  partition). The tree builder balances the gated branches against the
  register branch coarsely. Insertion at fast (+47 ps) follows the
  partition's tree.
- Core skew in each partition (+73 ps at slow, +21 at fast): the same
  partition tree.
- Top skew fell from 0.343 to 0.318 ns at slow.
- Tap arrivals: the spread grew to 0.050 ns at slow (limit 0.2), with
  ``u_part0`` and ``u_part1`` (2.266 and 2.272 ns) later than ``u_part2``
  and ``u_part3`` (2.230 and 2.222 ns). The difference arises in the two
  pair branches after ``clock_trunk_5``: the west one (``clock_pair0_0`` to
  ``_2``, towards ``u_part0`` and ``u_part1``) reaches its tap buffers 43 ps
  later in flat timing at slow than the east one (``clock_pair1_*``),
  although both are placed symmetrically at x = 2280 um, with 328 um
  between stages. In the sign-off extraction at slow their nets carry 51.7,
  51.8 and 47.1 fF in the west against 32.8, 43.8 and 39.0 fF in the east,
  while the first hop of each has the same resistance (308 and 307 ohm), so
  the same length on the same layers. The extra capacitance is coupling to
  neighbouring wires, which the extraction grounds. Which wires run beside
  the west branch, and why release 1.1 read only 0.010 ns, was not
  traced.
- Flat setup (-0.314 ns): the same functional scan hop as the top's worst
  path, into ``u_part2/odd_coefficient[0]`` SCD through the delay cell above,
  +0.019 ns. Flat hold (-18 ps): ``row_sync`` into
  ``u_sequencer.row_sync_q``, +0.004 ns in shift mode at fast.
- Idle power: the full-load figure rose 1.9% and the idle figure fell 1.7%,
  so the ratio fell 0.4 points.
- Views: see *Measurements*, section "Results of run signoff-7".

Worst flat paths, by mode
-------------------------

- ``func``: setup +0.019 ns at slow, ``scan_lockup_4_0`` to
  ``u_part2/odd_coefficient[0]`` (SCD), through the partition's hold delay
  cell at ``scan_in[0]``. The mode's constraints are pessimistic for this
  path, as said above. Hold +0.013 ns at fast, ``row_sync`` to
  ``u_sequencer.row_sync_q``, a real path, timed right.
- ``shift``: setup +16.142 ns at slow, the same hop at the 40 ns
  ``clk_scan``, which is the path the hop exists for. Hold +0.004 ns at fast,
  ``row_sync`` to ``u_sequencer.row_sync_q``. In shift mode ``row_sync`` is
  timed against ``clk_scan`` with the functional budgets, so the margin is as
  tight as in the functional mode and the constraints are right for it.

Open
----

- The top's sign-off reads the partitions through their late views alone,
  since the sign-off command takes one Liberty view per corner for a hardened
  block; its hold at the partitions' outputs is therefore optimistic by the
  early and late clock difference (0.082 ns at slow for the worst partition
  output). This is the ``tool:`` row of ``signoff/pending``; flat timing of
  both levels stands in and passes (+0.004 ns).
- Flat hold (+0.004 ns) and flat setup (+0.019 ns) leave little margin; the
  setup figure is the pessimistic scan hop above.
- The causes of the IR drop rise and the partition's power rise were not
  traced, and the tap spread only down to the west pair branch's extra
  wire capacitance.
- The bad cases of the reset, flat timing and power scripts are not part of
  ``make signoff`` and were not run in this run.
