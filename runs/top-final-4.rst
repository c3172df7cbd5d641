Run top-final-4: the two misses of signoff-18, tried in the working build
===========================================================================

Run top-final-4 rebuilds the top from its tree step in the working build, at
8 threads, on the partition of run signoff-18 (final database
``2688d29865434e61``, views written from it) and the placed top of the same
flow. It tries two flow changes against the misses of run signoff-18
(``runs/signoff-18.rst``):

- The top's tree step sources the partition's far-sink step
  (``flow/clock_far_sinks.tcl``) at 300 um. It added 7 buffers, beside
  ``tap_valid[2]`` (611.5 um from its driver), ``tap_valid[3]``, four
  ``gather_data`` registers and the output stage's clock gate.
- The shift-mode input step (``flow/scan/shift_hold.tcl``) takes
  ``s_axi_wdata`` beside ``row_sync`` and ``row_first``. It added 13 delay
  cells, at ``mask``, ``dither_amp``, ``first_row`` and ``request_wdata``
  registers with less than 0.15 ns of shift-mode hold.

The top's final database is ``39176d3e4a01259a``. It was judged by ``signoff
run signoff/crb_top.toml --only parasitics,clocks,slack,electrical`` and by
``make measure-flat`` on those parasitics with the partition's parasitics of
run signoff-18:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-18
     - top-final-4
   * - top clock edge at typical, worst pin
     - 200.88 ps (FAIL)
     - 97.4 ps worst clock pin (clocks PASS, 13 of 13)
   * - top setup at slow, signoff
     - +0.298 ns
     - +0.288 ns
   * - top hold, signoff, worst mode at fast
     - +0.008 ns
     - +0.078 ns
   * - flat hold, shift at fast
     - -0.002 ns (FAIL)
     - +0.034 ns
   * - flat setup, func at slow
     - (passed)
     - +0.134 ns
   * - reset assertion setup, func at slow, flat
     - (passed)
     - +0.070 ns at ``pix_data[22]``
   * - ``clk_cfg`` offset tolerated, late and early (fast)
     - 0.133 and 0.107 ns
     - 0.108 and 0.124 ns

Not run on this database: DRC, LVS, the bench and gate-level groups,
antennas (signoff's and the strict deck), power, IR, the project's other
scripts and the hand-off. The release needs one clean ``make signoff`` with
these changes.
