Run signoff-19: both levels signed off, the strict antenna deck failed the top
==============================================================================

Run signoff-19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``77223ae`` with an empty build folder, at 8 threads, which took 1 h
15 min. Against run signoff-18 the top's tree step gives far clock sinks a
buffer and the shift-mode input step takes ``s_axi_wdata``
(``runs/top-final-4.rst``). The partition's final database is
``2688d29865434e61``, equal to signoff-18's, and the top's is
``39176d3e4a01259a``, equal to that of run top-final-4 in the working build.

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
     - SIGNOFF PASS (29 passed)
     -
   * - ``make signoff``
     - FAIL
     - ``antenna-strict``

Every other project script passed, flat timing of both levels in every mode
and corner among them. The strict antenna deck failed two gates of the top's
GDS, each as two gate shapes::

   strict antenna crb_top: 40 items, 8 gate shapes at or over 200, 4 over 220, 0 items of other rules
     gate in cell crb_top at (836.300, 797.670): cumulative metal ratio 241.6, 200 crossed at Metal2, over the standing bar
     gate in cell crb_top at (2801.900, 797.670): cumulative metal ratio 222.5, 200 crossed at Metal2, over the standing bar
   FAIL strict_antenna_crb_top: 4 gate shapes over 220, 0 items of other rules

Cause
-----

Both gates are the same partition cell in ``u_part0`` and ``u_part2``, the
delay cell (``sg13g2_dlygate4sd3_1``, gate area 0.1092 um2) that follows the
input ``coef_wdata[25]``. On both nets the top runs about 105 um of Metal2
north from the pin and reaches its driver on Metal3, and the router joined
the diode that the flow puts beside the pin (``flow/crb_top/antennas.tcl``)
on Metal3 too, because the pins stand one Metal2 track apart and the
legalizer had moved the diode 3.8 um aside. Until Metal3 is etched, the
Metal2 run and about 27 um of the partition's own Metal2 hang on that gate
alone.
The router's antenna check does not see it, since the partition abstract
carries no gate areas. Given the cell's gate area, OpenROAD's check reads
191.1 for the top's Metal2 alone on the ``u_part0`` net, and with the same
gate area taken at every partition input, five other inputs read over 150.

Fix
---

Commit ``844546b``: before global routing, every partition input whose
driver stands more than 40 um from its pin gets a ``sg13g2_buf_2`` beside
the pin, kept from timing repair by a do-not-touch flag. The long wire then
ends on a top gate, which the router's antenna repair sees with its real
gate area, and the stub into the partition is at most 44.5 um long on this
layout's placement (357 buffers). Aligning the diodes with their pins was
tried first in a session on this run's tree database and left only 177 of
660 aligned after legalization, since the rows beside the pins are full.

On this run's tree database the buffers cleared the partition gates but
left two long top nets over the ratio after the flow's five rounds of
repair (run top-final-5). Commit ``ca5df51`` allows ten rounds, and the
seventh left none (run top-final-6).

Figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_part``
     - ``crb_top``
   * - setup at slow, functional
     - +0.118 ns
     - +0.288 ns
   * - hold at fast, functional and shift
     - +0.033 and +0.033 ns
     - +0.092 and +0.078 ns
   * - worst clock edge
     - 64.2 ps
     - 97.4 ps
   * - cell area
     - 236,427 um2
     - 171,767 um2
   * - flat timing, worst setup and hold of the top's sessions
     -
     - +0.134 ns (func, slow) and +0.034 ns (func and shift, fast)
