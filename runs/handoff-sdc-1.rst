handoff-sdc-1: hand-off SDC in plain OpenSTA
============================================

Run handoff-sdc-1 was ``make handoff``, ``make handoff-sdc-check`` and
``make handoff-sdc-check-bad`` on the final databases and the extraction of
run signoff-2 (commit ``91aef28``), with 4 threads. The hand-off SDC used to
be the project's own files, which source the sign-off command's SDC library
for ``at_mean_arrival``. A chip team without that library could not read
them.

SDC per corner
--------------

``make handoff`` now writes one SDC per level, mode and corner with the port
file written in and each clock's reference pin named. The pins differ by
corner, for example ``clk_core`` of ``crb_top``::

  # clk_core: u_output.pix_data[46]$_DFF_PN0_/CLK, mean arrival 3.900 ns
  # clk_core: u_output.pix_data[19]$_DFF_PN0_/CLK, mean arrival 2.434 ns
  # clk_core: u_output.pix_data[14]$_DFF_PN0_/CLK, mean arrival 1.630 ns

All twelve files name the same pins as the sign-off run's timing sessions.

Netlist without diodes
----------------------

The first session read the flow's final netlist with the sign-off SPEF and
stopped on warnings such as::

  Warning 1648: ... slow_1p08V_125C.spef line 520510, instance eco_diode_4:A not found.
  Found 4 partially unannotated drivers.

The flow writes its final netlist without physical-only cells, and that
drops the antenna diodes, which the SPEF names. ``make handoff`` now writes
the netlist from the final database with only filler and decap cells left
out.

Read with the slow SPEF:

=====================  ==================  ======================
netlist                warnings            nets with part of
                       (part, top)         their parasitics
=====================  ==================  ======================
flow's final netlist   315, 6,550          4, 73
hand-off netlist       0, 0                0, 0
=====================  ==================  ======================

Cell Liberty revision
---------------------

With the kit's cell Liberty from ``PDK_ROOT`` the check failed at every mode
and corner, by up to 121 ps::

  ROW crb_top  func   slow_1p08V_125C  setup  clk_cfg    0.3022   0.181611   -120.6
  ROW crb_part func   fast_1p32V_m40C  hold   all_(report.json)  0.022351  -0.006434  -28.8

The sign-off timing reads the copy in the flow's platform folder, revision
0.1.3, and ``PDK_ROOT`` holds 0.1.4. With the flow's copy every path group of
every level, mode and corner agreed with the sign-off run to 0.1 ps, and the
check now reads that copy. The figures are in ``doc/integration.rst``.

=========================  ==================  ==================
worst over all groups      flow's cells 0.1.3  kit's cells 0.1.4
=========================  ==================  ==================
``crb_part`` hold, fast    0.022 ns            -0.006 ns
``crb_top`` setup, slow    0.302 ns            0.182 ns
``crb_top`` hold, fast     0.035 ns (shift)    -0.013 ns (shift)
=========================  ==================  ==================

The bad cases all failed as expected. Removing the setup output delay of
``pix_*`` moved no worst slack at all and was caught only by the endpoint
count (5,102 against 5,201). Not checked: the hand-off SDC against a chip
session that reads the block through its Liberty views, where no reference
pin exists, and the block against the 0.1.4 cell Liberty in its own flow.
