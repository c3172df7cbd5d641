Run kit-move-1: both levels on the kit's cell views, revision 0.1.4
=====================================================================

Commits ``de7a6ca`` to ``427b631``. Both levels were built in the working
build folder with every cell view taken from ``PDK_ROOT`` (revision 0.1.4),
and each step was judged with ``signoff run --only`` in its own output folder.
The clean sign-off of this release is run signoff-6.

Why the partition's hold moved
------------------------------

Run kit-lib-1 timed the routed partition of release 1.1 with the 0.1.4 cell
Liberty and read hold at fast of -0.007 ns in both modes, against +0.021 ns
with 0.1.3. We timed the same netlist, SPEF and constraints in OpenSTA with
each revision and compared the worst paths arc by arc.

The delay and constraint tables of every cell on those paths are the same in
both revisions (``buf_16``, ``buf_1``, ``buf_2``, ``dlygate4sd3_1``,
``slgcp_1``, and the ``sdfrbpq_1`` clock-to-output, D hold and SCD hold
tables). What changed is the pin capacitance. Revision 0.1.4 gives every input
pin a ``rise_capacitance_range`` and ``fall_capacitance_range`` (392 ranges,
about -11% and +10% around the nominal value), and OpenSTA loads early paths
with the low end and late paths with the high end. Every clock and data net
thus gets a wider early and late spread on top of the 5% derates. With the
ranges stripped from a copy of the 0.1.4 file, the worst hold slack came back
to +0.0214 ns exactly.

.. list-table:: Worst hold path at fast, release 1.1 databases (u_odd_coefficients A_DIN[8])
   :header-rows: 1

   * - part of the path
     - change from 0.1.3 to 0.1.4
   * - launch clock, early
     - -0.0202 ns
   * - launch data, early
     - -0.0062 ns
   * - capture clock, late
     - +0.0108 ns
   * - clock reconvergence pessimism credit
     - +0.0090 ns back
   * - SRAM hold value (0.364 ns)
     - unchanged

The five worst endpoints were data pins of the coefficient banks, driven from
``u_scheduler.*.entry_corrections`` scan flops. Their capture clock passes the
partition's delay buffers after the common root, so only the root gets its
pessimism back.

Repairs that see the new spread
-------------------------------

- Synthesis, floorplan, placement, tree, routing and every repair read the
  0.1.4 views, so hold repair sees the capacitance ranges.
- The partition's repairs after the tree, in shift mode and after global
  routing now read the sign-off RC corners (``flow/rc_corners.tcl``), so hold
  at fast is repaired with 12% less wire capacitance. Before, only the top did.
- Even so, the routed partition missed hold at fast on one coefficient bank
  data pin and slew at slow on six history bank address pins. The repairs
  before routing work on estimated wires. The ECO now extracts the routed
  partition as sign-off does and finds its own edits (a delay cell ahead of
  each endpoint under 0.02 ns of hold, a buffer beside each pin over its slew
  limit and beside every other SRAM pin on that net).

.. list-table:: Partition sign-off timing, worst over both modes
   :header-rows: 1

   * - database
     - library
     - setup at slow
     - hold at fast
     - slew
   * - release 1.1, run signoff-5
     - 0.1.3
     - +0.681 ns
     - +0.021 ns
     - pass
   * - release 1.1, run kit-lib-1
     - 0.1.4
     - +0.642 ns
     - -0.007 ns
     - not judged
   * - this run, before the ECO (``u_odd_coefficients`` A_DIN[27])
     - 0.1.4
     - +0.737 ns
     - -0.013 ns
     - 6 pins over, up to 0.703 ns (limit 0.595)
   * - this run, first ECO round
     - 0.1.4
     - +0.742 ns
     - +0.023 ns
     - 1 pin over, 0.710 ns
   * - this run, final ECO
     - 0.1.4
     - +0.738 ns
     - +0.021 ns
     - pass

The ECO's own reading of the hold miss was -0.008 ns against sign-off's
-0.013 ns. Its session times the flow's constraints, which leave ``scan_en``
free, so its 0.02 ns threshold covers that gap.

The top, built on the partition views written before the ECO, passed
``signoff --only slack,electrical,clocks,sdc`` with setup +0.063 ns at slow
and hold +0.019 ns at fast (shift mode). Its worst setup path runs from the
scan lockup latch ``scan_lockup_0_1`` to ``u_part0/scan_in[0]``. That is a
half-cycle scan hop, which the functional mode still times. The clock gate
script put one ``sg13g2_buf_16`` beside the output stage's gate, which drove
its tree root 515 um away; the tap and partition gates drive their loads
within 20 um.

Not checked here
----------------

Flat timing, the clock figures, power and the view checks were not run on
these databases. They belong to run signoff-6.
