Run final-4: the release 1.5 partition, two misses after extraction
====================================================================

Run final-4 is the first layout of the release 1.5 partition, whose only RTL
change is its reset: one register on its own clock in place of a two-stage
synchronizer. It was built by ``make crb_part-final`` in the working build
at 8 threads, from synthesis on, and judged by ``signoff run
signoff/crb_part.toml -j 4`` with an output folder of its own. At global
route the flow's repair reported setup met (+0.009 ns at slow, estimated
wires). After extraction signoff found two misses, besides the record, whose
figures belong to release 1.4::

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_column.row_started$_DFF_PN0_/Q 9 (at most 8)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.29427 ns (at least 0), even_history[0]$_DFF_P_/Q to u_even_lms.captured_history_term[11]$_DFFE_PP_/D; 2 of 3476 endpoints miss, by 0.398 ns in all

Causes
------

- ``even_history[0]`` sits beside the even history bank, whose output it
  registers, and its logic loads are 200 to 350 um east of it. An
  ``sg13g2_sdfrbpq_1`` drove 149 fF there with a 0.937 ns slew, and the
  extracted wire was longer than global routing had estimated.
- ``u_column.row_started`` ends scan chain 0. The ECO stage gives a chain's
  last flop a buffer of its own for the ``scan_out`` port, which is a ninth
  load beside the flop's eight logic loads. In earlier layouts the chain
  ended on a flop with fewer loads.

Fix
---

Both go into the partition's ECO stage (``flow/crb_part/eco.tcl``), which
already works on the routed database with the extracted parasitics:

- ``repair_timing -setup -setup_margin 0.05 -sequence sizeup`` sizes up
  cells in place on the paths that miss at slow, and their nets are routed
  again with the ECO's other nets. It sized six cells, among them the flop
  (to ``sg13g2_sdfrbpq_2``) and an ``a21oi_1`` on the path.
- Where the port buffer takes a flop's net to 9 loads, the other loads get
  an ``sg13g2_buf_2`` (``crb_part eco: 8 loads of u_column.row_started
  behind a buffer``).

.. list-table::
   :header-rows: 1

   * - figure
     - before (final-4)
     - after the ECO change
   * - setup at slow
     - -0.294 ns
     - +0.075 ns
   * - hold at fast
     - +0.033 ns
     - +0.033 ns
   * - fanout over 8
     - 1 pin (9)
     - none
   * - signoff, partition
     - FAIL (slack, electrical, record)
     - FAIL (record only)

The record's misses are the release 1.4 figures that this layout changes on
purpose: the removed ``rst_n`` bound (``max_delays_ns``, ``exceptions``,
``excepted_endpoints``), setup slack and wire length. The release run
records them anew. The placement and everything before the ECO stage came
out the same in both builds, as the ECO's hold and slew edits show (the
same pins and figures in both logs).
