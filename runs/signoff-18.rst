Run signoff-18: release 1.5 built clean, top clock edge and a shift hold missed
==================================================================================

Run signoff-18 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``4fdbd10`` with an empty build folder, at 8 threads, which took 1 h
29 min. Against run signoff-17 the partition's ECO stage
puts a buffer beside the two SRAM pins that the strict antenna deck had
failed (``runs/signoff-17.rst``). The partition's final database is
``2688d29865434e61``, equal to the working build's after the same change, and
the top's, rebuilt on the new partition views, is ``06bb31a144624b7c``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - missed
   * - ``crb_part``
     - SIGNOFF PASS (28 passed)
     -
   * - ``crb_top``
     - SIGNOFF FAIL (28 passed)
     - clocks: slew at typical, func and shift
   * - ``make signoff``
     - FAIL
     - ``crb_top``, ``measure-flat``

The two misses::

   fail slew/func/typ_1p20V_25C: 200.88 ps (at most 150), u_output.tap_valid[2]$_DFF_PN0_/CLK; 1 of 1471 pins over
   fail slew/shift/typ_1p20V_25C: 200.88 ps (at most 150), u_output.tap_valid[2]$_DFF_PN0_/CLK; 1 of 1471 pins over

   flat timing: crb_top shift at fast
   FAIL hold_wns_shift_fast_ns -0.002
   u_regs.mask[1]$_DFFE_PN1P_/D (sg13g2_sdfrbpq_1)    1.81    1.81    0.00 (VIOLATED)

Every other project script passed, among them the floorplan check (45.9%
placed), the scan shift of every chain, the four-state reset checks, flat
timing of the partition alone and of the top in the other five sessions, the
clock and power measurements, the view checks, the hand-off SDC check, the
response proof and every bad case. The strict antenna check passed at both
levels::

   strict antenna crb_part: 8 items, 2 gate shapes at or over 200, 0 over 220, 0 items of other rules
   strict antenna crb_top: 16 items, 4 gate shapes at or over 200, 0 over 220, 0 items of other rules

``make signoff`` ended with ``make signoff: FAIL: crb_top measure-flat``.

Causes
------

- Clock edge. The output stage's registers for the four taps lie near their
  taps, up to 1.3 mm apart, and the tree hung ``tap_valid[2]`` and
  ``tap_valid[3]`` with four leaf buffers on one ``sg13g2_buf_16`` net
  (``clknet_3_5_3_u_output.stage_clk``), 611 um and 366 um from the driver.
  The partition has a flow step for such sinks (``flow/clock_far_sinks.tcl``,
  150 um), and the top had none. Seven top registers lie more than 300 um
  from their clock driver in this layout, 30 more than 150 um.
- Shift hold. ``s_axi_wdata[5]`` reaches ``mask[1]`` through one multiplexer,
  and in shift mode at fast its hold from the port (input delay 0 against
  ``clk_scan``) read -0.002 ns in flat timing, while the top's own sign-off
  read +0.008 ns worst in that mode. The flow's shift-mode input step adds a
  delay cell only for ``row_sync`` and ``row_first``.

Next
----

Both are flow changes to the top, tried in the working build when this run
ended and not yet judged: the top's tree step gets the far-sink buffers at
300 um, and the shift-mode input step takes ``s_axi_wdata`` as well. The
release needs another clean ``make signoff`` after them.

Figures of this run, for comparison with the next:

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_part``
     - ``crb_top``
   * - setup at slow, functional
     - +0.118 ns
     - +0.298 ns
   * - hold at fast, functional and shift
     - +0.033 and +0.033 ns
     - +0.017 and +0.008 ns
   * - cell area
     - 236,427 um2
     - 171,385 um2
   * - synthesized cells
     - 10,715
     - 4,435
