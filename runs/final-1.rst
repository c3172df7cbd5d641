final-1 to final-3: the partition through sign-off
==================================================

The partition was routed with its chains stitched and the outline of route-4
grown by the measured factor of 1.30 (801.36 um tall). The first detailed
route (route-6) ended with two faults that no iteration removed::

  violation type: Metal Spacing
    srcs: net:rst_n net:clk_core
    bbox = (822.8200, 800.7950) - (823.0950, 801.0850) on Layer Metal2

The north pins stood on neighbouring Metal2 tracks beside the wider clock
wire. With pins on every second track, starting over the coefficient bank's
halo, route-7 finished with no violations.

The first whole sign-off run (final-1) passed 22 groups, DRC and LVS among
them, and missed:

- hold at ``u_odd_coefficients.u_macro/A_DIN[39]``, -0.038 ns at the fast
  corner;
- slew at four BIST pins of the north banks, up to 0.602 ns against 0.595;
- port buffers at ``scan_in[0]``, ``scan_out[0]`` and ``scan_out[1]``, which
  the stitched chains reached straight from a flop;
- the reset synchronizer's crossing, which had no ``[[crossing]]`` entry;
- the gate-level bench, which required ``scan_out`` to stay 0 in functional
  mode although the stitched chains now drive it.

The crossing was listed, the bench check removed (the interface notes now say
that ``scan_out`` carries no function in functional mode) and
``flow/crb_part/eco.tcl`` added as a stage between routing and finishing. It
buffers the three ports, puts a delay cell on the hold pin and a buffer on
each long BIST net, legalizes only the new cells and routes the touched nets
again. Final-2 then missed three antenna ratios on the new nets (up to 275
against 200) and one more BIST pin by 3 ps. A first answer, buffering every
shared BIST net and running ``repair_antennas`` after the incremental route,
broke connectivity in the router (DRT-0206) and was dropped. The ECO now puts
a diode beside every gate input on the nets it touches and also buffers the
write and read enables.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, slow
     - hold WNS, fast
     - failed groups
   * - final-1
     - +0.694 ns
     - -0.038 ns
     - slack, electrical, crossings, gatesim, power, ir, record
   * - final-2
     - +0.694 ns
     - +0.001 ns
     - antenna, electrical
   * - final-3
     - +0.693 ns
     - +0.001 ns
     - none (SIGNOFF PASS)

Final-3 figures: 10,763 synthesized cells, utilization 52.7% by
``scripts/floorplan_check.tcl``, IR drop 0.027% per rail from the assumed
TopMetal2 feed points, 2.936 mW on the workload at the typical corner,
100% of lines and branches covered. The fast-corner hold margin of 1 ps at
the odd coefficient bank is thin, and flat timing with the top has not been
run yet.
