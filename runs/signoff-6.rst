signoff-6: both levels signed off on revision 0.1.4, four own checks missed
==============================================================================

Run signoff-6 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``427b631`` with an empty build folder, at 8 threads for the flow and 6
for each sign-off run. Every cell view came from the kit in ``PDK_ROOT``,
revision 0.1.4. It took 2 h 19 min and ended with
``make signoff: FAIL: scan-shift measure-part-pins measure-views-check
measure-views-check-bad``.

.. code-block:: none

   SIGNOFF PASS crb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS crb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels pass in both modes at the slow, typical and fast corners. The
partition's final database and the top's ``cts.odb`` and partition views are
byte for byte those of run kit-move-1, built at the same thread count.
``signoff run --release`` on the same databases, each level with its own
output folder (run release-4), gave SIGNOFF PASS for ``crb_part`` (29 passed)
and ``crb_top`` (30 passed), each with the record check included. The top's
first release run read a copy of ``runs/signoff.csv`` that had been restored
to release 1.1's while it ran, and failed its record check on that; the
second, with this run's record in place, passed.

Timing, worst slack in ns:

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
     - +0.072
     - +1.313
     - +2.065
     - +0.224
     - +0.100
     - +0.036
   * - ``crb_top`` shift
     - +16.519
     - +17.748
     - +18.499
     - +0.201
     - +0.090
     - +0.029

The four misses
---------------

- ``scan-shift``. The broken-chain case, a test input of the project, walks
  from ``scan_in[0]`` through buffers to the first scan input. The routed
  partition now has a hold delay cell on that path, so the case found no
  scan input and stopped before the top's shift run. Commit ``ebebaa7`` lets
  the case follow delay cells. ``make scan-shift`` at that commit, on the
  same databases (run scan-shift-6), passed: the partition's 2 chains and
  1,501 flops, chain 0 of the broken copy reported broken, and the top's 8
  chains and 7,454 flops with 12 lockup latches.
- ``measure-part-pins``. The top's ``clk_core`` edge at the partition pins
  reads 0.127 to 0.1503 ns at slow, against the bounds of 0.108 to 0.150 ns
  that ``flow/crb_top/part_edges.tcl`` took from the top of run views-2.
  Every other pin, and every pin at typical and fast, is inside its bounds.
  New bounds need ``make part-edges`` and then a new partition view, which
  the top's flow reads, so they wait for the next build.
- ``measure-views-check``. Every view's output min is later than flat timing
  by more than the 30 ps tolerance: 0.081, 0.062 and 0.047 ns for the
  partition at slow, typical and fast (worst bit ``scan_out[1]``, then
  ``pix_valid``), and up to 0.130 ns for the top (shift mode at slow).
  Output max, input setup and input hold stay within 5 ps. The views carry
  one clock-to-output arc per output. Revision 0.1.4 times early paths with
  the low end of each pin's capacitance range, so flat timing now puts the
  earliest clock edge at an output register about 0.06 to 0.1 ns earlier than
  the late edge through the 2 ns partition tree. The arc cannot carry both.
  The views are thus optimistic for hold at their outputs. Flat timing of
  both levels, which reads the ranges, passes hold (+0.018 ns func, +0.004 ns
  shift, at fast).
- ``measure-views-check-bad``. Its reference copy of the partition view must
  pass the same check before the late copy is judged, and it failed for the
  reason above.

Results against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (1.1, cells 0.1.3)
     - signoff-6 (1.2, cells 0.1.4)
   * - partition setup, slow
     - +0.681 ns
     - +0.738 ns
   * - partition hold, fast
     - +0.021 ns
     - +0.021 ns
   * - top setup, slow
     - +0.305 ns
     - +0.072 ns
   * - top hold, fast, func and shift
     - +0.068 and +0.068 ns
     - +0.036 and +0.029 ns
   * - row time and latency (bench ``workload``)
     - 288 cycles, 9
     - 288 cycles, 9
   * - partition cell area, final
     - 234,938 um2 (54.3%)
     - 235,948 um2 (54.5%)
   * - top cell area, final
     - 165,479 um2
     - 168,086 um2
   * - cells synthesized, partition and top
     - 10,763 and 4,338
     - 10,763 and 4,338
   * - IR drop, partition and top
     - 0.030% and 0.091%
     - 0.032% and 0.111%
   * - power, partition and top (signoff)
     - 2.920 and 26.21 mW
     - 2.980 and 26.52 mW
   * - DRC, LVS, antenna
     - clean (top DRC 2,014 s)
     - clean (top DRC 2,046 s)
   * - worst clock transition, slow, top and partition
     - 1.086 ns (output gate) and 0.181 ns, read with 0.1.4 in run kit-move-1
     - 0.311 and 0.213 ns
   * - core insertion delay, slow and fast
     - 4.197 and 1.741 ns
     - 4.116 and 1.811 ns
   * - core skew in each partition, slow and fast
     - 0.348 and 0.192 ns
     - 0.421 and 0.213 ns
   * - core skew block-wide, slow and fast
     - 0.575 and 0.207 ns
     - 0.481 and 0.239 ns
   * - tap arrivals, slow
     - 2.231 to 2.241 ns (spread 0.010)
     - 2.243 to 2.303 ns (spread 0.060)
   * - tap arrivals, fast
     - 0.922 to 0.926 ns (spread 0.005)
     - 0.940 to 0.965 ns (spread 0.024)
   * - flat timing, setup and hold
     - +0.333 and +0.022 ns
     - +0.044 and +0.004 ns
   * - idle power
     - 11.3% (14.11 of 124.74 mW)
     - 11.1% (14.15 of 127.43 mW)
   * - spares, partition and top
     - 182 in 12 regions, 91 in 4
     - unchanged

- Partition setup (+57 ps): a new placement and tree on the 0.1.4 views. The
  worst path is still an SRAM read (``u_odd_coefficients`` ``A_DOUT[50]``
  into ``odd_coefficient[50]``).
- Partition hold: the same figure, reached differently. The build before the
  ECO read -0.013 ns, and the ECO on the extracted routed partition added
  two delay cells (``runs/kit-move-1.rst``).
- Top setup (-233 ps): the worst path is now a scan hop in the functional
  mode, from the lockup latch ``scan_lockup_4_0`` (opened on the falling
  edge) into ``u_part2/scan_in[0]``. Inside the partition, shift-mode hold
  repair put a ``dlygate4sd3_1`` on that input, which drives 0.12 pF and
  takes 1.29 ns at slow in flat timing. The functional mode times the hop as
  a half-cycle path, although ``scan_en`` is held at 0 there and the scan
  input of the first flop is not selected. These constraints are pessimistic
  for the path, not wrong, so it was left timed.
- Top hold (-32 and -39 ps): the worst path in both modes is the input
  ``row_first`` into ``u_sequencer.row_first_q``. The capacitance ranges
  widen the early and late clock spread to that register.
- Top cell area (+1.6%) and power (+1.2%): hold repair after the tree and
  after global routing inserted 304 and 95 buffers, against 159 and 37 in
  run signoff-5, against the wider early and late spread. Partition power
  rose 2.0% with the same workload; its cause was not traced.
- IR drop (top +0.020 points, partition +0.002): the grid has the same
  straps and the same via cut count on every layer (2,317 via stacks, 4,634
  TopVia1 cuts in both runs, counted on the final databases). The rest was
  not traced.
- Worst clock transition: the output stage's gate now drives a buffer beside
  it (``clock_gate_root_0``, the gate's tree root was 515 um away). The worst
  pin is a leaf buffer of the output stage's tree.
- Insertion at slow (-81 ps) and block-wide skew (-94 ps at slow): the
  output stage's registers no longer set the latest arrival, and the top's
  own skew fell from 0.343 to 0.238 ns. Neither came back to release 1.0's
  0.337 ns, because the partition's own tree now spreads 0.427 ns at slow
  (``measure-clock-part``): the calibration gate's branch reaches
  ``u_even_lms.captured_decisions[0]`` at 1.83 ns and the register branch,
  behind four delay buffers at the root, reaches ``odd_coefficient[0]`` at
  2.26 ns. The tree builder balances the gated branches against the register
  branch coarsely. Insertion at fast (+70 ps) follows the partition's tree.
- Tap arrivals: the spread grew to 0.060 ns at slow (limit 0.2), with
  ``u_part0`` and ``u_part1`` later than ``u_part2`` and ``u_part3``. The
  trunk is the same, and the cause was not traced.
- Flat setup (-0.289 ns): the same kind of functional scan hop as the top's
  worst path, into ``u_part2/odd_coefficient[0]`` SCD through the delay cell
  above, +0.044 ns. Flat hold: the ``row_first`` input path above, +0.004 ns
  in shift mode at fast.

Worst flat paths, by mode
-------------------------

- ``func``: setup +0.044 ns at slow, ``scan_lockup_4_0`` to
  ``u_part2/odd_coefficient[0]`` (SCD). The mode's constraints are
  pessimistic for this path, as said above. Hold +0.018 ns at fast,
  ``row_first`` to ``u_sequencer.row_first_q``, a real path, timed right.
- ``shift``: setup +16.490 ns at slow, the same hop at the 40 ns
  ``clk_scan``, which is the path the hop exists for. Hold +0.004 ns at fast,
  ``row_first`` to ``u_sequencer.row_first_q``. In shift mode ``row_first``
  is timed against ``clk_scan`` with the functional budgets, so the margin is
  as tight as in the functional mode and the constraints are right for it.

Not checked
-----------

The hand-off SDC check passed (every group of every level, mode and corner
within 0.1 ps of sign-off, with the kit's 0.1.4 Liberty), and so did the
clock, flat timing, power, reset, floorplan and spare scripts. Of the bad
cases that ``make signoff`` runs, those of the hand-off SDC check, the clock
measure, the partition pin check and the top's spare check failed as they
must. The views check, its bad case, the partition pin check and the top's
scan shift did not pass in this run, as listed above. The bad cases of the
reset, flat timing and power scripts are not part of ``make signoff`` and
were not run.
