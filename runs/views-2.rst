views-2: views per mode and bounded partition edges
===================================================

Run views-1 left the top's Liberty views optimistic on ports that cross a
partition, because the top's views were written in a session that read each
partition through its own view. That view held scalar setup and hold arcs,
written at a fixed clock edge of 0.15 ns at slow and an ideal edge on every
data input. The top's own sign-off read the same arcs.

Top views from flat timing
--------------------------

The top's views are now written from the top's and the partition's final
netlists with their own parasitics, one OpenSTA session per mode and corner
(``flow/crb_top/top_views.tcl``). The functional view holds ``test_mode`` and
``scan_en`` at 0 and times ``clk_core`` and ``clk_cfg``, the shift view holds
both at 1 and times ``clk_scan``. ``make measure-views-check`` applies the
same boundary to the flat netlists and to each view, and now also requires a
difference to be pessimistic, with 10 ps of resolution for the linear
interpolation between the output tables' load indices (1 and 23.4 fF around
the 20 fF port load). On the main build's databases (close to those of run
signoff-2) every top view agreed with flat timing:

.. list-table:: Top views against flat timing, view minus flat in ns, worst class
   :header-rows: 1

   * - view
     - output max
     - output min
     - input setup
     - input hold
   * - func, slow
     - -0.004
     - -0.002
     - 0.000
     - 0.000
   * - func, fast
     - -0.005
     - -0.005
     - 0.000
     - 0.000
   * - shift, slow
     - -0.004
     - -0.002
     - 0.000
     - 0.000
   * - shift, fast
     - -0.005
     - -0.005
     - 0.000
     - 0.000

The raw resets get recovery arcs to their synchronizers in the functional
view. Their 5.0 ns bound stays in the constraints only.

Partition edges
---------------

The edges that the top delivers at the partition pins were read in the top's
own timing on the databases of run signoff-2 (``scripts/measure/part_pins.tcl``).
The clock edge at ``clk_core`` lies between 0.109 and 0.129 ns at slow, and
the data edges reach 1.40 ns (``row_start``), 1.16 ns (``scan_in``) and 0.80
ns (``row_cal``). A setup arc written at an ideal edge is 0.21 ns short of
one written at 0.5 ns on ``row_start`` at slow, so the old views were
optimistic there.

OpenSTA writes the setup arcs with the slowest data edge and the fastest clock
edge given by ``set_input_transition -max`` and ``-min``, and the hold arcs
with the reverse, so each bound is taken at its own side. A first build of
the top with bounds of 15% and 10 ps above each measured data edge moved two
data edges out of them (``bist_check`` 0.231 to 0.295 ns and ``row_dither``
0.165 to 0.281 ns at slow, ``make measure-part-pins``), since every placement
of the top moves them. Every data pin is now bounded by a single ceiling of
0.6 ns, which the partition's views also hold as each data pin's maximum
transition, so the top's repair and its sign-off keep every edge below it.
OpenSTA takes no maximum transition on a macro pin from an SDC
(``STA-0100 unsupported object type Pin``), which is why the limit sits in the
view. In that first build every partition data pin still had at least 0.886
ns of setup slack at slow, while the ceiling moves a setup arc by about
0.25 ns.

The clock bound stays measured, widened by 10 ps each way, since the pin
buffers beside the partitions set it.

One class of the partition's views cannot be pessimistic: each output has
one clock-to-output arc, which OpenSTA writes at the slowest clock edge, so
the earliest outputs read later than flat timing at the fastest clock edge
(0.019 ns at slow). That row stands in ``signoff/pending`` and the check
prints it as open.

Sign-off RC corners
-------------------

A second build of the top in the main checkout, with spares and the views
above, passed every project check, but ``signoff run --only
timing,equiv,structure,placement`` on it failed setup by 0.027 ns at slow::

  fail setup/func/slow_1p08V_125C: -0.02705 ns (at least 0), scan_in[4] to
  u_tap3.coef_rdata[4]$_DFF_PN0_/SCD; 1 of 3569 endpoints miss

The path ends in a ``sg13g2_buf_1`` that drives 173 fF over 1.34 ns. Its
slack was +0.24 ns on the nominal extraction and -0.02 ns with the
capacitance scaled by 1.12. signoff's corners check says why: its SPEF for
the slow corner carries ``*C_UNIT 1.12 PF`` and the fast one ``0.88 PF``
over the same nominal extraction. The flow's repair, the flat sessions and
the views all read nominal wires, so each was optimistic at slow.

Each now reads the same corners. The top's repairs after the tree and after
global routing set the platform's layer capacitances per corner
(``flow/crb_top/rc_corners.tcl``) and keep 50 ps of setup margin. The flat
sessions, the partition's views and the edge measurement read a copy of the
SPEF with the scaled unit (``scripts/measure/corner_spef.tcl``). On the
scaled parasitics the clock edge at the partition pins reads 0.119 to 0.140 ns
at slow, against 0.109 to 0.129 ns nominal, so the clock bounds were measured
again on that build (``make part-edges``): 0.108 to 0.150 ns at slow, 0.060
to 0.097 ns at typical and 0.035 to 0.065 ns at fast. Every view check then
passed on that build, with the partition's earliest outputs open as before
(0.019, 0.016 and 0.013 ns).

Not run here: the top's flow with the corner settings. Run signoff-3 is its
first build.

