views-1: timing views against flat timing
=========================================

The first run of ``make measure-views-check`` compared every Liberty view of
both levels with the flat timing of its own netlist, on the databases of the
main checkout's build (the top's final database as of run signoff-1's
generation, the partition's identical to signoff-1's). Every corner of both
levels failed the 30 ps tolerance.

Partition views without parasitics
----------------------------------

``flow/crb_top/part_views.tcl`` ran ``extract_parasitics`` and then
``write_timing_model``. The extractor keeps its result to itself until the
SPEF is written and read back, so the timer saw pin loads only::

  Found 14789 unannotated drivers.

The worst output was ``col_sel[6]``, 3.061 ns flat against 1.866 ns in the
slow view, and the clock tree path read 0.13 to 0.18 ns short. The top's
flow, its sign-off and its balance delays all read these views, so all of
them rested on the same optimistic arcs. Flat timing and the clock figures
never did, since they read both netlists with their own parasitics, which is
why runs closure-1 and signoff-1 met them.

The session now writes the SPEF, reads it back and stops when a driver with
loads has no parasitics. The 219 drivers left unannotated are clock load
cells and the unused ``B_DOUT`` pins of the two-port macros. Worst difference,
view minus flat, in ns:

.. list-table::
   :header-rows: 1

   * - ``crb_part``
     - output max
     - output min
     - input setup
     - input hold
   * - slow, before
     - -1.195
     - -1.054
     - -0.506
     - 0.312
   * - slow, after
     - -0.003
     - -0.002
     - 0.000
     - 0.000
   * - typical, after
     - -0.003
     - -0.002
     - 0.000
     - 0.000
   * - fast, after
     - -0.003
     - -0.002
     - 0.000
     - 0.000

The clock tree path of the slow view moved from 1.221 to 1.399 ns (min,
rising) and from 1.575 to 1.706 ns (max, rising).

Top views with port drivers and loads
-------------------------------------

The top's views came from the flow's ``generate_abstract``, which reads
``crb_top_ports.sdc``. ``write_timing_model`` counted its ``sg13g2_buf_2``
driver into every arc that starts at an input, the clock ports' included, and
its 0.020 pF load into every output table. Written from the same database
with and without them, the slow view's arcs moved by up to 0.60 ns on data
inputs (``s_axi_wdata[1]`` setup) and by 0.03 to 0.05 ns on outputs.
``flow/crb_top/top_views.tcl`` now reads the functional constraints with
``set_driving_cell`` and ``set_load`` skipped, one corner a session.

Remaining differences at the top
--------------------------------

With the partition views fixed, a slow top view agrees with the flat top to
4 ps on every port whose paths stay in the top. Ports whose paths cross a
partition still differ (slow corner, view minus flat, ns):

.. list-table::
   :header-rows: 1

   * - port, class
     - difference
     - cause
   * - ``col_sel``, ``col_req``, ``dither_sign``, ``scan_out``, output
     - +0.03 (``col_sel`` +0.056 before the coupling fix below)
     - partition clock edge and lumped clock pin load
   * - ``col_data``, ``col_valid``, input setup
     - -0.097 and -0.078
     - ideal data edges at the partition pins
   * - ``scan_en`` against ``clk_core``, input setup
     - -0.184
     - ideal data edge, to the partition's scan enable buffer tree
   * - ``rst_core_n``, input setup
     - +1.775
     - test-mode reset bypass arcs in the partition view

Each cause was confirmed by writing a partition view with one setting changed
and timing the top netlist through it:

- The partition's views are written with a 0.15 ns edge on ``clk_core`` at
  slow. The partition's own clock input wire slows that to 0.173 ns at its
  first buffers, while the flat top delivers 0.124 to 0.129 ns at the pin
  and 0.132 to 0.137 ns at those buffers. About 0.11 ns at the pin would
  match, and takes about 19 ps off every crossing figure.
- The view lumps the partition's clock input net (0.132 pF) at the pin, so
  the top's pin buffer sees no wire resistance behind it (12 to 18 ps).
- Data inputs are written with an ideal edge, while the top delivers 0.05 to
  0.14 ns on ``col_data`` and up to 0.34 ns on ``scan_en``. The partition's
  arcs have no input transition index, so one scalar per input would be
  needed, and with four instances it can match only one of them.
- The partition's view is written without case analysis, so it keeps the
  functional and the scan arcs. Its ``rst_n`` setup arc is then the
  recovery check through the test-mode reset bypass (1.676 ns at slow),
  whereas in the functional mode only the synchronizer's first stage is
  checked. The same view serves the top's shift mode, so a functional-only
  view would need a second view per corner.

These settings were not changed in this run, since each one changes the top's
flow and the top's sign-off, which read the same views. They are listed as
open in the integration notes.

Flat sessions and the reset bound
---------------------------------

- ``read_spef -path`` dropped the 525 coupling capacitors that the
  partition's SPEF lists at a port node, up to 8.4 fF a net, so every flat
  session (flat timing, clock figures, power) read the partition's boundary
  nets light. ``scripts/measure/session.tcl`` now reads the partition SPEF
  with ``-keep_capacitive_coupling``. Flat timing on the same databases was
  unchanged at its worst paths (setup +0.275 ns at slow, hold +0.033 ns at
  fast, functional mode).
- The functional constraints bound the raw resets with
  ``set_max_delay -ignore_clock_latency 5.0``. A Liberty setup arc takes the
  capture clock's latency off, so the top's views pass that bound early by
  roughly the latency (1.9 ns on ``rst_core_n``, 3.8 ns on ``rst_cfg_n`` at
  slow). The check now times the bound without latency, so it reports this,
  and the integration notes give the bound itself.

Not run here: the typical and fast corners of the top's remaining
differences, and a shift-mode view of either level.
