signoff-2: clean make signoff with the corrected views
======================================================

Run signoff-2 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``91aef28`` with an empty build folder, on 8 threads per flow, and
took 2 h 3 min. Both levels gave SIGNOFF PASS in both modes at all three
corners, every project script passed, and the target ended with
``make signoff: PASS``. It is
the first clean run with the partition views that carry their parasitics
(run views-1), the top views without port drivers and loads, the BIST fault
runs and the buffered ``test_mode`` net.

Two earlier starts were stopped on purpose and are not counted: one at
``08f053c``, once views-1 showed that its partition views were wrong, and
one at ``3c31765``, once the top built in the main checkout from the
corrected views failed ``electrical``.

test_mode slew
--------------

With the corrected partition views the top's flow placed and routed the same
way, but ``electrical`` failed at slow in both modes::

  antenna_partition_1087/A   2.507400   3.201557   -0.694157 (VIOLATED)
  u_core_reset_sync.u_bypass/S 2.507400 3.038829   -0.531428 (VIOLATED)

Every failing pin was on the ``test_mode`` net. The flow holds ``test_mode``
at 0 by case analysis, so no repair buffers its net, and the port's
``sg13g2_buf_2`` drove it alone from the west edge to the root multiplexers
and the four partitions. In run signoff-1 it had passed by 1 ps (2.506 ns),
and the partition pins' new capacitance, which now includes their internal
wire, tipped it over. ``flow/crb_top/post_cts.tcl`` now puts an
``sg13g2_buf_8`` beside the port and an ``sg13g2_buf_4`` beside each
partition's ``test_mode`` pin. On the main checkout's build the worst slew
of the net fell to 1.985 ns (``test_mode_part3_buffer3433/A``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - top setup slack, slow
     - +0.486 ns
     - +0.302 ns
   * - top hold slack, fast, functional and shift
     - +0.030 and +0.036 ns
     - +0.060 and +0.035 ns
   * - top power (signoff, workload run)
     - 25.74 mW
     - 26.57 mW
   * - top IR drop, worst rail
     - 0.095%
     - 0.091%
   * - partition setup slack, slow
     - +0.701 ns
     - +0.701 ns
   * - partition hold slack, fast
     - +0.022 ns
     - +0.022 ns
   * - core insertion, slow and fast
     - 3.915 and 1.785 ns
     - 3.883 and 1.767 ns
   * - block-wide core skew, slow and fast
     - 0.425 and 0.248 ns
     - 0.337 and 0.183 ns
   * - tap spread, slow and fast
     - 0.037 and 0.020 ns
     - 0.012 and 0.007 ns
   * - flat setup, worst
     - +0.275 ns
     - +0.491 ns
   * - flat hold, worst
     - +0.033 ns
     - +0.024 ns
   * - idle power, typical
     - 10.9% (measured after the run)
     - 11.5% (14.46 of 125.46 mW)

The partition's netlist and figures are those of signoff-1, since nothing
that the partition's flow reads changed. The top now balances its registers
to a partition latency that is 0.13 to 0.18 ns longer at slow, which is why
the block-wide skew fell.

The top's setup slack in sign-off fell from +0.486 to +0.302 ns because the
partition's views now carry their parasitics, so the partition's arcs are
later and the top's paths into and out of the partitions are timed as they
are. The flat figure, which never read the views, rose to +0.491 ns with the
better balance. Top DRC took 1,735 s.

The mutant draws now include the BIST fault runs: partition 30 of 30 and 18
of 20, top 30 of 30 and 17 of 20. With the design's own bench alone, as at a
release, they stay at 29 of 30 and 18 of 20, and 30 of 30 and 16 of 20.

``make handoff`` and ``make measure-views-check`` ran afterwards in the same
clone on the run's databases. The partition's views agree with flat timing
to 3 ps at every corner. The top's views fail the 30 ps tolerance on ports
that cross a partition and on the raw resets, for the causes in run record
views-1 (figures in ``doc/measurements.rst``).

``signoff run --release`` on the same databases (run release-2) gave SIGNOFF
PASS for ``crb_part`` (29 passed) and ``crb_top`` (30 passed), each with the
record check included.
