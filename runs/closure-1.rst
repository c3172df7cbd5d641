closure-1: clock balance across the hierarchy, shift hold, chain ends
=====================================================================

Both levels were built again from placement (partition) and synthesis (top),
and each went through a whole sign-off run. The partition signs off. The top
had one new miss, and the stale rows of ``signoff/pending`` failed as rows
that no longer match anything.

Block-wide skew
---------------

Run top-final-3 read 1.209 ns of block-wide skew. The partition's timing view
gave a clock tree path of 1.138 to 1.494 ns (slow, rising), and the top
balanced its registers to the middle of that range. In the flat analysis the
partition's registers sat 1.52 to 1.88 ns behind the tap. The view was not
wrong about the tree. It had been written with an ideal edge at the clock pin,
while the flat netlist showed a 0.9 ns edge there::

  u_part0/delaybuf_49_clk_core/A arr 2.600158 slew 0.899280

The tap gate (``sg13g2_slgcp_1``, the kit's only size) drove the partition's
pin and its internal wire alone. Its slow edge slowed the partition's first
buffer by about 0.38 ns. The partition alone confirmed the effect: the mean
register arrival rose from 1.255 to 1.545 ns as the input edge went from 0 to
1 ns.

The fix has three parts:

- an ``sg13g2_buf_8`` beside each partition clock pin, placed with the trunk
  (``flow/crb_top/trunk.tcl``);
- partition views written for the edge that buffer delivers, per corner
  (``flow/crb_top/part_views.tcl``);
- balance delays built from buffers only, so that they scale between corners
  like the partition's tree (``flow/crb_top/post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - figure (``make measure-clock``)
     - top-final-3
     - closure-1, slow
     - closure-1, fast
   * - core insertion
     - 4.512 ns
     - 3.872 ns
     - 1.761 ns
   * - block-wide skew
     - 1.209 ns
     - 0.406 ns
     - 0.236 ns
   * - skew in each partition
     - 0.359 ns
     - 0.308 ns
     - 0.173 ns
   * - tap spread
     - 0.037 ns
     - 0.031 ns
     - 0.010 ns
   * - tap slew
     - 0.899 ns
     - 0.132 to 0.139 ns
     - 0.066 to 0.079 ns

Flat timing (``make measure-flat``) met every case: setup +0.351 ns and hold
+0.070 ns at slow, hold +0.033 ns at fast, in both modes (was hold -0.434 ns
and setup -0.096 ns). Closure-1 wrote its views for a 0.1 ns edge. The tap
slew came out at 0.132 to 0.139 ns at slow, so the views now take 0.15, 0.11
and 0.09 ns (slow, typical, fast) and the clock script holds the tap slew to
those figures. That change moves the views by about 20 ps and was first built
in the clean ``make signoff`` run.

We weighed placing the partition's datapath and calibration gates at its
clock pin, as the plan draws them, and did not do it. The partition's setup
slack, gating checks included, is +0.70 ns at slow, and core insertion is
3.87 ns against 5.1.

Shift-mode hold
---------------

``flow/scan/shift_hold.tcl`` now runs after CTS at each level with the shift
constraints. At the top it found the raw reset path and 15 others::

  0 | ... | -0.247 | -0.375 | u_cfg_reset_sync.first_stage$_DFF_P_/D
  [INFO RSZ-0032] Inserted 12 hold buffers.

A first partition build lost the repair. Asking the flow for its GDS file
made it remake CTS and routing, because the step had rewritten
``4_cts.odb``, and that also dropped the ECO. The finishing stage now runs
``do-finish do-gds`` on the stage's own database.

Chain ends and the four-state check
-----------------------------------

The stitching script now ends every chain on a flop with a reset. The
partition's chains end on ``u_scheduler.u_odd.last_write_age[0]`` and
``u_datapath.stage_valid[3]``. Both also feed logic, so the ECO gives each
``scan_out`` port a buffer of its own (signoff's port-buffer check failed
until it did). The four-state check on the laid-out netlists passes (25
signals known for 800 cycles), and the partition's scan shift passes on both
chains.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - final-3 / top-final-3
     - closure-1
   * - partition setup, slow
     - +0.693 ns
     - +0.701 ns
   * - partition hold, fast
     - +0.001 ns
     - +0.022 ns
   * - partition verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top hold, shift, fast
     - -0.050 ns
     - met
   * - top equivalence and register proofs
     - 8 macro inputs unmatched, 2 undecided
     - pass
   * - top capacitance, slow
     - 4 pins, up to 318 fF
     - 4 pins, up to 358 fF

The logic comparison now holds the partitions' ``scan_in`` pins at 0 with
``scan_en``. Once they no longer differed, the register proofs of
``u_output.crc[1]`` and ``crc[10]`` closed as well. The check only falls
back to its first effort when other points differ.

The top's capacitance miss remains the one open item from this run. The
buffer ``place2972`` (``sg13g2_buf_1``) drives two taps 1,270 um apart. The
flow's layer capacitances estimate 229 fF on that net, and extraction gives
358 fF at slow and 321 fF at typical, a ratio of 1.56. A capacitance margin
of 10% could not catch it, so the repair now keeps 40%. That setting was
first built in the clean ``make signoff`` run.
