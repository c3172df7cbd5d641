Measurements
============

The block is hardened in two levels, and signoff judges each level on its
own, with the partition read through its Liberty view at the top. Four
results need both levels at once or a simulation of their own, so we measure
them with the scripts in ``scripts/measure``:

- the four-state reset check (every control output known after reset);
- the clock tree across the hierarchy (insertion delay, skew, tap arrivals);
- flat timing across the hierarchy, both modes, slow and fast;
- the idle standard-cell power against full load.

Each script prints one ``FIGURE name value`` line per figure and ends with a
PASS or FAIL line. A script that cannot compute a figure (a missing file, a
tool error, an unread report) fails. The scripts measure nothing that signoff
checks itself.

Running them
------------

The targets live in ``flow/measure.mk``. ``MEASURE_STAGE`` selects the
databases of both levels (``final`` by default, or ``cts``, ``route`` and so
on), and ``MEASURE_TOP_STAGE`` or ``MEASURE_PART_STAGE`` sets one level apart.
Results go to ``build/measure/TOP-PART`` (``final-final`` by default). The
databases are not prerequisites, so no target starts a flow. Before each run
the netlist and parasitics of both databases are written out again
(``scripts/measure/export.tcl``). A routed database is extracted with
the platform's OpenRCX rules, an unrouted one gets wires estimated from
placement. The rules are nominal only, and signoff reads their extraction
with the capacitance scaled by 1.12 at slow and 0.88 at fast, so a session at
those corners reads a copy of the SPEF with that capacitance unit
(``scripts/measure/corner_spef.tcl``). Flat timing is the exception: it reads
the parasitics of the sign-off runs (see Flat timing).

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - on
   * - ``measure-reset``
     - four-state reset check
     - RTL
   * - ``measure-reset-synth``
     - four-state reset check
     - ``build/crb_top/synth.v`` and ``build/crb_part/synth.v``
   * - ``measure-reset-netlist``
     - four-state reset check
     - both netlists of the stage
   * - ``measure-clock``
     - clock figures
     - top and four partitions, flat
   * - ``measure-clock-part``
     - clock figures of the partition alone
     - partition
   * - ``measure-flat``
     - flat timing with reset assertion and the clock offset, six sessions
     - top and four partitions, flat
   * - ``measure-flat-part``
     - flat timing with reset assertion, six sessions
     - partition
   * - ``measure-power``
     - idle against full-load power
     - top and four partitions, flat
   * - ``measure-views-check``
     - Liberty views against flat timing, three corners per level
     - each level's views and its own netlist
   * - ``measure``
     - all of the above but the partition alone and the synthesized netlists
     -
   * - ``measure-bad``
     - every script on its faulty input
     -

Each script has a ``-bad`` target (``measure-reset-bad`` and so on) that
feeds it a faulty input from ``tests/cases/measure_*``. That target passes only
when the script prints its own failure line for the planted fault, so a crash
does not count as a detected fault.

Four-state reset check
----------------------

``scripts/measure/crb_reset_check.sv`` runs ``crb_top`` in Icarus Verilog
with the kit's cell and SRAM models. Every register starts unknown, and both
resets are low from time 0 while both clocks run (``clk_cfg`` rises with every
second ``clk_core`` edge). Each reset is held for its minimum length of 8
cycles of its own clock and released between edges. Handshake and mode inputs
are held idle, data inputs stay unknown for the whole run, and two
``row_sync`` pulses follow 300 cycles apart, so that registers read at a row
start are used.

From the release of both resets, just before every ``clk_core`` edge for 800
cycles, the check requires 0 or 1 on every bit of:

- every output port of ``crb_top``;
- every output pin of ``u_part0`` to ``u_part3``.

It lists each signal that was ever X or Z, with the first cycle, and fails if
there is one. The bad case removes the reset value of the tap's dither sign
register (``tests/cases/measure_reset/lost_reset.sed`` on a copy of
``rtl/crb_top_tap.sv``), and ``dither_sign`` stays unknown.

Clock tree
----------

``scripts/measure/clock.tcl`` reads both netlists in one OpenSTA session,
with the partition netlist linked under each of the four instances and its
parasitics read for each. It runs once at the slow corner (1.08 V, 125 C) and
once at the fast corner (1.32 V, -40 C), in sessions of their own
(``clock_slow.log`` and ``clock_fast.log``), because the top's balance buffers
and the partition's tree do not scale alike. Every limit applies at both. The functional
constraints are read with propagated clocks. Arrivals are taken on the late
side with the derates removed, so skew is the tree's own spread and not that
of the 5% early and late derates. Every edge-triggered register on
``clk_core`` counts, SRAM clock pins included. The scan lockup latches are
left out, since they only matter in shift mode.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``core_insertion_ns``
     - latest arrival at any ``clk_core`` register, from the port
     - 5.1 ns
   * - ``core_skew_block_ns``
     - latest minus earliest over all ``clk_core`` registers
     - 0.8 ns
   * - ``core_skew_u_partN_ns``
     - the same over one partition's registers
     - 0.6 ns
   * - ``core_skew_top_ns``
     - the same over the top's own registers
     - none
   * - ``tap_arrival_u_partN_ns``
     - arrival at the partition's clock pin
     - none
   * - ``tap_spread_ns``
     - latest minus earliest of the four tap arrivals
     - 0.2 ns
   * - ``tap_slew_u_partN_ns``
     - rising slew at the partition's clock pin
     - 0.15 ns slow, 0.09 ns fast
   * - ``clock_transition_LEVEL_ns``
     - worst transition at any input pin of the clock network of the level
       (``crb_top`` outside the partitions, ``crb_part`` inside them), with the
       cell that drives it
     - 0.64 ns

A hierarchical pin has no arrival of its own in OpenSTA. The earliest cell
input on the partition's ``clk_core`` net stands for it, which adds the same
short wire in every partition, so the spread is exact and the arrival a few
picoseconds late. The partition's timing view gives its clock tree paths for
the edge at its clock pin that the slew limits name, so the tap slew is held
to them. The partition alone (``measure-clock-part``) gives
``part_insertion_ns`` without a limit and ``core_skew_part_ns`` against
0.6 ns. The bad case adds 1 ns to every datapath clock gate
(``tests/cases/measure_clock/slow_gate.sdc``), which breaks the partition's
skew limit, and a second run gives every datapath clock gate a 1 ns output
edge (``tests/cases/measure_clock/slow_edge.sdc``), which breaks the clock
transition bound. The bound is derived in the top floorplan notes (Clock
gates and clock transition). A pin belongs to the clock network when a clock
reaches it as a clock, so the lockup latches' and SRAMs' clock pins count and
data pins never do.

Flat timing
-----------

``scripts/measure/flat_timing.tcl`` times the top with the partition netlist
under its four instances, or the partition alone, in one mode and at one
corner per session. Unlike the other scripts it reads the parasitics of the
sign-off runs, ``build/signoff/LEVEL/parasitics/CORNER.spef``, which carry the
corner's capacitance scale already, and each level's netlist as the hand-off
writes it from the same database (``scripts/handoff/netlist.tcl``), so that
every name in the SPEF is found. The make target refuses a SPEF that is
older than its database. A session fails when a corner's file is missing,
when the SPEF reader warns, when a net has only part of its parasitics, or
when a loaded net has none. Drivers without a load (spare cells, unused SRAM
read data) are counted and pass.

``measure-flat`` runs six sessions of the top (``func`` and ``shift`` at
slow, typical and fast), four at a time (``MEASURE_FLAT_JOBS``), and fails
after the last one when any failed. ``measure-flat-part`` does the same for
the partition alone. Each session gives three sets of figures.

The ordinary figures are the worst and total negative slack of setup and
hold, with the ten worst endpoints and the worst path of each kind in the
log. These are the only paths that OpenSTA times by default.

Reset assertion comes next. Every reset is synchronized, and the
synchronized reset (in a partition, the output of its reset register) drives
the clear pins (``RESET_B``) of the registers that it resets, so a reset
asserts on a clock edge and the cleared outputs change a clear-to-output
delay later. OpenSTA times no path through a clear or
preset pin while ``sta_preset_clear_arcs_enabled`` is 0, its default, and
neither signoff nor the flow sets it. Recovery and removal end at the clear
pin and do not cover these paths. The session therefore sets the variable to
1, updates timing and finds every path through a driven ``RESET_B`` or
``SET_B`` pin, one per endpoint. The recovery and removal ends are set aside,
and the rest end at a register data pin, an SRAM input, a clock-gate enable
or an output. The log gives the endpoints of each kind with their count,
negative count and worst slack, and the ten worst paths. An endpoint whose own
register is cleared from the same startpoint is held in reset when it
captures, so its value cannot be wrong. Such endpoints are listed apart
(``held in reset``). In ``func`` mode the paths to ``scan_out`` are listed
apart as well and left out of the verdict, since only the shift mode reads
those pins. When the search through the clear pins alone does not return the
worst crossing path that the offset figures use, the session says so in a
``NOTE`` line, and the figures keep the crossing search's value.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - ``reset_setup_wns_MODE_CORNER_ns``, ``reset_hold_...``
     - worst slack of every path through a clear or preset pin that does not
       end at one
   * - ``reset_setup_free_wns_MODE_CORNER_ns``, ``reset_hold_free_...``
     - the same without the endpoints held in reset

Both fail when negative. A session in which no such path is timed fails as
well.

The functional constraints take the paths within ``clk_core`` from the scan
lock-up latches as false. The top's sessions check the reason on the layout:
in ``shift`` mode, where those paths are timed, every path from a latch must
end at a scan data input (``SCD``) or a scan output, and in ``func`` mode every
``SCE`` pin must be held at 0, so that no flop captures its scan input
(``scan_lockup_MODE_CORNER`` lines).

The clock offset is taken in the top's ``func`` sessions. Since paths between
``clk_core`` and ``clk_cfg`` are timed between the nearest edges, a
``clk_cfg`` that reaches the block d later than ``clk_core`` adds d to the
core-to-configuration setup slack and to the configuration-to-core hold slack,
and takes d from the other two. The offset that the block tolerates is
therefore:

- ``clk_cfg`` late: the least of core-to-configuration hold and
  configuration-to-core setup slack;
- ``clk_cfg`` early: the least of core-to-configuration setup and
  configuration-to-core hold slack.

Every check between the two clocks counts (setup, hold, recovery, removal,
clock gating), and the clock uncertainty of the constraints is already taken
off. The four slacks are taken with the reset assertion paths
(``core_cfg_setup_func_CORNER_ns`` and so on) and without them
(``..._ordinary_...``). The log says for each slack whether a reset assertion
path sets it. ``offset_late_func_CORNER_ns`` and
``offset_early_func_CORNER_ns`` follow, again also as ordinary figures, and
the target prints the least of the three corners as ``offset_late_ns`` and
``offset_early_ns``. In ``shift`` mode both trees run on ``clk_scan``, which
the session checks on every register clock pin, so there is no offset to
take and the log says so.

The bad cases are:

- ``measure-flat-bad``: a setup uncertainty of 6 ns on ``clk_core``
  (``tests/cases/measure_flat/uncertainty.sdc``) must fail the ordinary setup,
  reset assertion setup, configuration-to-core setup and late offset figures,
  every clear and preset arc disabled
  (``tests/cases/measure_flat/clear_arcs.sdc``) must leave no reset assertion
  path to time, and ``scan_en`` at 1 in ``func`` mode
  (``tests/cases/measure_flat/scan_enable.sdc``) must fail the lock-up latch
  check;
- ``measure-flat-part-bad``: the same disabled arcs on the partition alone,
  an empty parasitics folder, a copy of the slow SPEF without the net of
  ``rst_n`` (``tests/cases/measure_flat/drop_net.awk``), and a copy of the
  netlist in which the reset bypass multiplexer is renamed
  (``tests/cases/measure_flat/renamed_cell.sed``).

Results of run signoff-21
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of run signoff-21 ran ``measure-flat``, ``measure-flat-part``
and both bad cases on its final databases with its sign-off parasitics.
Every loaded net was annotated and the SPEF reader gave no warning.

.. list-table:: Flat timing, worst slack in ns (top with the partition under its four instances, and the partition alone)
   :header-rows: 1

   * - level, mode, corner
     - setup
     - hold
     - reset assertion, setup
     - reset assertion, hold
   * - top, func, slow
     - 0.134
     - 0.198
     - 0.146
     - 1.084
   * - top, func, typical
     - 1.568
     - 0.103
     - 1.360
     - 0.661
   * - top, func, fast
     - 2.148
     - 0.034
     - 2.026
     - 0.408
   * - top, shift, slow
     - 16.645
     - 0.198
     - 4.254
     - 1.671
   * - top, shift, typical
     - 17.847
     - 0.103
     - 6.445
     - 0.957
   * - top, shift, fast
     - 18.570
     - 0.034
     - 7.574
     - 0.574
   * - partition, func, slow
     - 0.118
     - 0.173
     - 0.210
     - 1.505
   * - partition, func, fast
     - 2.345
     - 0.033
     - 1.939
     - 0.535

The reset assertion paths of the top reach 7,741 endpoints in each session.
At slow in func mode the worst are a register data pin
(``u_bridge.response_rdata[13]``, +0.146 ns, from the synchronizer of
``rst_cfg_n``), an output (``pix_data[80]``, +0.152 ns), an SRAM input
(+0.566 ns) and a clock-gate enable (+1.505 ns). Seven of the eight
``scan_out`` paths, left out of the func-mode verdict, are negative there,
the worst at -0.934 ns. In the partition alone the worst is the output
``coef_rdata[24]`` at +0.210 ns. The lock-up latch check passed in every
session: 12 latches reach 12 scan data inputs and scan outputs alone, and
7,472 scan enable pins are held at 0 in func mode.

.. list-table:: Paths between the clocks in ``func``, worst slack in ns, and the ``clk_cfg`` offset tolerated
   :header-rows: 1

   * - corner
     - core to cfg, setup
     - core to cfg, hold
     - cfg to core, setup
     - cfg to core, hold
     - ``clk_cfg`` late
     - ``clk_cfg`` early
   * - slow
     - 0.676
     - 0.398
     - 0.146
     - 0.549
     - 0.146
     - 0.549
   * - typical
     - 1.647
     - 0.217
     - 2.780
     - 0.310
     - 0.217
     - 0.310
   * - fast
     - 2.216
     - 0.103
     - 4.246
     - 0.174
     - 0.103
     - 0.174

The block tolerates ``clk_cfg`` up to 0.103 ns late (hold from
``u_tap2.bist_fail[3]`` to ``u_regs.s_axi_rdata[11]``) and 0.174 ns early
(hold from ``u_regs.request_wdata[48]`` to ``u_tap0.part_coef_wdata[48]``),
both at fast. The reset assertion paths set the configuration-to-core setup
slack at every corner, and with it the late offset at slow (0.146 ns, against
0.398 ns without them). Neither bound comes from them, since both are set at
fast.

Each bad case failed as planned: the 6 ns uncertainty, the disabled clear
arcs (no reset assertion path timed at either level), ``scan_en`` at 1 in
func mode (the lock-up latch check), and the empty folder, the SPEF without
``rst_n`` and the renamed multiplexer, which each stopped the session.

Before the repairs saw the clear arcs, the same sessions on the databases of
commit ``65e1a5a`` failed reset assertion setup at slow by up to 1.910 ns at
the top and 1.152 ns in the partition (``runs/reset-timing-1.rst``).

Timing views
------------

The top reads the partition through ``crb_part_{slow,typ,fast}.lib``, and
sensor integration reads the top through ``crb_top_func_{slow,typ,fast}.lib``
and ``crb_top_shift_{slow,typ,fast}.lib``. Each view has an early view beside
it (``crb_part_slow_early.lib`` and so on), which differs only in its
clock-to-output and through tables and is read as the corner's minimum
library (*Integration notes*, section "Timing views"). ``scripts/measure/view_check.tcl``
checks that each view gives the port timing of its own level's netlist.
``measure-views-check`` runs it for the partition's view and for both of the
top's modes at the slow, typical and fast corners, with two OpenSTA sessions
each:

- the flat session reads the level's netlist and parasitics as exported from
  its database (the top with the partition netlist under its four instances,
  as for flat timing) and writes the port figures to a file in
  ``view_check`` (``view_part_slow_flat.txt``, ``view_top_func_slow_flat.txt``
  and so on);
- the view session reads the view pair alone, the late view with
  ``read_liberty -max`` and the early view with ``read_liberty -min``, links
  a generated netlist that holds one instance of its cell, applies the same
  constraints, and compares its figures with those of the flat session. So
  output max and the checks come from the late view, output min from the
  early one, as in the chip's timing.

Both sessions apply the conditions under which the views are written
(``scripts/measure/view_boundary.tcl``), with propagated clocks and no source
latency:

.. list-table::
   :header-rows: 1

   * - condition
     - ``crb_part``
     - ``crb_top``, func
     - ``crb_top``, shift
   * - clocks
     - ``clk_core`` 7.142 ns
     - ``clk_core`` 7.142 ns, ``clk_cfg`` 14.284 ns
     - ``clk_scan`` 40 ns
   * - clock port transition
     - 0.108 to 0.150 ns at slow, 0.060 to 0.097 at typical, 0.035 to 0.065
       at fast
     - ideal
     - ideal
   * - other inputs
     - ideal to 0.6 ns, no driving cell
     - ideal edge, no driving cell
     - ideal edge, no driving cell
   * - mode
     - no case analysis
     - ``test_mode`` and ``scan_en`` at 0, no hold check from the raw resets
     - ``test_mode`` and ``scan_en`` at 1
   * - output load
     - 0.020 pF
     - 0.020 pF
     - 0.020 pF

A range sets the fastest edge with ``set_input_transition -min`` and the
slowest with ``-max``. ``write_timing_model`` leaves derates and clock
uncertainty out of the arcs, so neither session has them. Inputs and outputs
are constrained to the first clock with zero external delay. Every figure is
taken in ns from the clock edge at the clock port:

- output max and min: the latest and the earliest arrival at the output, for
  each launching clock;
- input setup: the data delay from the port, less the capturing clock's
  latency, plus the register's setup or recovery time, on the worst path to
  each capturing clock;
- input hold: the capturing clock's latency plus the hold or removal time,
  less the data delay, on the worst path.

These are the values that a view's clock-to-output and setup and hold arcs
hold, so the view session reads its arcs directly. A path from an input to an
output would be compared as well, but neither level has one.

The log gives one row per bus, class and clock with its worst bit, as view
minus flat. ``FIGURE view_TAG_CLASS_ns`` gives the worst difference of each
class, which must be within 30 ps. The tolerance stays below the 50 ps hold
uncertainty, so that a view that passes cannot use up a hold margin at the
receiving level. ``FIGURE view_TAG_CLASS_optimism_ns`` gives the largest
difference on the optimistic side (an output max or a setup or hold
requirement below flat, an output min above it), which must be within 10 ps.
Linear interpolation between the output tables' load indices (1 and 23.4 fF
around the 20 fF load) reads up to 5 ps early, and the rest is left for
another extraction run. A figure that is listed in ``signoff/pending`` under
its own name is printed as open and does not fail the check, and a listed
figure that passes fails it.

A run also fails on a missing or unreadable file, a line that does not parse,
a bit that is timed on one side only, or a clock port on one side only.
Clock ports and ports without any arc are listed with the sessions that saw
them: in the top's functional view ``clk_scan``, ``scan_en`` and
``test_mode``, in its shift view ``clk_core``, ``clk_cfg``, ``scan_en`` and
``test_mode``, the outputs tied to a constant, and the supply pins ``VDD`` and
``VSS``, which the views carry and the netlists do not.

The bad case (``measure-views-check-bad``) copies the partition's slow view
pair with 0.2 ns added to every clock-to-output table of both views
(``tests/cases/measure_views/late_view.tcl``). The unchanged pair must pass
and the copy must fail with output differences of 0.2 ns, its earliest
outputs counted as 0.2 ns optimistic. A second copy reads the late view as
its own early view, as the single view per corner of release 1.1 did; it
must pass output max and fail on the optimism of its earliest outputs.

Results of run signoff-7
~~~~~~~~~~~~~~~~~~~~~~~~

``make measure-views-check``, ``make measure-views-check-bad`` and
``make measure-part-pins`` ran inside run signoff-7 (``make signoff`` at
commit ``2f7b89f``, cell views 0.1.4) on its final databases. Every view
pair passed. The partition pair agrees with flat timing within 3 ps at every
corner, on the pessimistic side for its earliest outputs. The largest
optimism of a top pair is 5 ps (output max), within the 10 ps resolution. The
bad case failed as it must: the copy with 0.2 ns added failed by 0.200 ns on output
max and min, and the late view read as its own early view by 0.082 ns on
its earliest outputs at slow. Every partition pin edge of the top lay inside
the bounds that ``make part-edges`` took from the top of run signoff-6.

.. list-table:: View pair minus flat timing in ns, worst bit of each class, run signoff-7
   :header-rows: 1

   * - view
     - output max
     - output min
     - input setup
     - input hold
     - verdict
   * - ``crb_part``, slow, typical, fast
     - -0.003
     - -0.003
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` func and shift, slow
     - -0.005
     - 0.003
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` func and shift, typical
     - -0.005
     - -0.002
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` func and shift, fast
     - -0.005
     - -0.005
     - 0.000
     - 0.000
     - pass

On the databases of run signoff-6, with one view per corner, the check missed
by up to 0.081 ns (partition) and 0.130 ns (top) on the earliest outputs.

Results of run signoff-5
~~~~~~~~~~~~~~~~~~~~~~~~

These are the results of release 1.1 (cell views 0.1.3), with one view per
corner.

``make measure-views-check`` and ``make measure-part-pins`` ran inside run
signoff-5 (``make signoff`` at commit ``082b5b3``) on its final databases.
Every view passed. The three open figures are the partition's earliest
outputs, listed in ``signoff/pending``. The largest optimism of a top view is
5 ps (output max at fast), within the 10 ps resolution. Every partition pin
edge of the top lay inside the views' bounds at all three corners. The
figures equal those of run signoff-3, whose partition was the same layout,
except the top's earliest outputs at typical (0.002 ns, against -0.002).

.. list-table:: View minus flat timing in ns, worst bit of each class, run signoff-5
   :header-rows: 1

   * - view
     - output max
     - output min
     - input setup
     - input hold
     - verdict
   * - ``crb_part``, slow
     - -0.003
     - 0.019 (open)
     - 0.000
     - 0.000
     - pass
   * - ``crb_part``, typical
     - -0.003
     - 0.015 (open)
     - 0.000
     - 0.000
     - pass
   * - ``crb_part``, fast
     - -0.002
     - 0.012 (open)
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` func, slow
     - -0.004
     - 0.004
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` func, typical
     - -0.004
     - 0.002
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` func, fast
     - -0.005
     - -0.004
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` shift, slow
     - -0.004
     - 0.004
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` shift, typical
     - -0.004
     - 0.002
     - 0.000
     - 0.000
     - pass
   * - ``crb_top`` shift, fast
     - -0.005
     - -0.004
     - 0.000
     - 0.000
     - pass

Partition pin edges
~~~~~~~~~~~~~~~~~~~

The partition's setup and hold arcs are scalar, so they hold only for the
edges that the view was written with. ``scripts/measure/part_pins.tcl``
reads every edge that the top delivers at the partition pins, in the top's
own timing through the partition's view. ``make part-edges`` writes the
bounds into ``flow/crb_top/part_edges.tcl``: the clock edge measured on the
top of run signoff-6 (views-2 before release 1.2's rebuild) and widened by
10 ps each way, and for every data
pin the 0.6 ns ceiling, which the views hold as each data pin's maximum
transition. ``make measure-part-pins`` requires every edge of the final top to
lie inside the bounds, and its bad case
(``tests/cases/part_pins/narrow_edges.tcl``, ``col_data`` cut to 0.05 ns at
slow) must fail. Run record views-2 gives the reasons.

Idle power
----------

The limit is an idle standard-cell power of at most 15% of full load. We take
both figures at the typical corner (1.20 V, 25 C), which is the corner that
signoff uses for power when the limits name none. Standard-cell power is the
sum of the sequential, combinational and clock groups of ``report_power``.
The SRAMs are left out.

Activity comes from the testbench run on both netlists of the stage in
Verilator (``scripts/measure/crb_power_tb.sv`` around the unchanged
``crb_tb``), dumped as SAIF:

- full load is the ``+test=workload`` run from its first ``row_sync`` to
  1,000 quiet cycles after its last row (24 rows, about 7,600 cycles);
- idle is the same build with ``+idle``, which holds the AXI4-Lite valids and
  ``row_sync`` low at the design's pins. After reset and 64 cycles, 2,000
  cycles are dumped with ``run`` at 0 and no row. The run prints the
  partition clock edges it saw in the window, which are 0 when every tap gate
  stays closed.

Three details of the simulation are unusual:

- Verilator does not drive the ``delayed_*`` nets of the kit models' timing
  checks. The build uses a copy of the models with those nets tied to their
  pins.
- The clock tree has no delay in the simulation, so a register could see a
  neighbour's new value on the same edge. The copy gives every register output
  0.1 ns.
- Verilator's SAIF keeps the time before the dump in ``DURATION`` and counts it
  as 0 on every net, which would dilute a late window.
  ``scripts/measure/saif_window.tcl`` takes the window's opening off
  ``DURATION`` and every ``T0``, and keeps only the design's instance.

``scripts/measure/power.tcl`` then reads both levels with their parasitics and
one activity file. A run in which more than 5% of the pins have no activity
from the file fails, because the figure would then rest on default
activities. The idle run compares its figure with the full-load one and fails
above 15%. The bad case opens every clock gate in the idle run by holding
``scan_en`` high (``tests/cases/measure_power/open_gates.args``).

Power figures of signoff and of the script
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signoff reports 2.936 mW for the partition (run final-3) and 26.55 mW for the
top (run top-final-3). ``power.tcl`` on the final-final ``load.saif`` gives
125.90 mW of standard-cell power for the flat block, on the final databases of
the same two runs. The netlists are identical, and both tools use the typical
Liberty (1.20 V, 25 C) with ``clk_core`` at 7.142 ns and ``clk_cfg`` at
14.284 ns. The figures differ because they average different stretches of the
same ``+test=workload`` run of ``crb_tb``:

- Signoff sets no ``power.from_ns`` or ``power.to_ns``, so its activity
  (``activity/activity.tcl`` of each run) covers the whole run of 753.3 us
  (105,474 core cycles). Most of it is the AXI4-Lite load of all 2,048
  coefficient words before the rows and the read-back after them.
- The script's ``load.saif`` covers the 24 rows and 1,000 quiet cycles after
  them, 54.45 us (7,624 cycles), which is 7.2% of the run.

The gated clocks show the difference. Edges at each gate output, as a share of
``clk_core`` cycles:

.. list-table::
   :header-rows: 1

   * - pin
     - signoff
     - ``load.saif``
   * - ``u_tap0.u_gate.u_gate/GCLK`` (partition ``clk_core``)
     - 15.3%
     - 93.7%
   * - ``u_part0/u_gates.u_datapath_gate.u_gate/GCLK``
     - 6.6%
     - 90.8%
   * - ``u_part0/u_gates.u_calibration_gate.u_gate/GCLK``
     - 6.3%
     - 86.9%
   * - ``u_output.u_gate.u_gate/GCLK``
     - 6.6%
     - 90.8%

The datapath gate passes 6,942 edges in the whole run and 6,919 in the window,
so nearly all row work lies inside the window. The tap gate passes another
9,028 edges outside it, for the coefficient traffic.

Two rules of signoff add to the gap:

- At the top, each partition is a macro of 2.936 mW, the figure of the
  partition's own run, because its Liberty view carries no power. The top's
  26.55 mW is 14.80 mW of its own cells plus 4 x 2.936 mW.
- Signoff counts the SRAMs, which the script leaves out. They are small over
  the whole run (0.044 mW per partition) but large in the window
  (13.27 mW per partition), since ``A_MEN`` of the coefficient banks is high
  for 7% of the run and 90% of the window.

To check that the activity is the whole cause, we set every pin of the flat
block to signoff's activity (the top's file at the top, the partition's file
under each ``u_partN``) and ran ``report_power`` again on the script's
netlists and parasitics. Power in mW:

.. list-table::
   :header-rows: 1

   * - group
     - signoff
     - ``power.tcl``, ``load.saif``
     - ``power.tcl``, signoff's activity
   * - top, clock
     - 8.33
     - 10.89
     - 8.34
   * - top, sequential
     - 6.23
     - 9.34
     - 6.24
   * - top, combinational
     - 0.24
     - 1.82
     - 0.24
   * - one partition, standard cells
     - 2.892
     - 25.97
     - 2.884
   * - one partition, SRAMs
     - 0.044
     - 13.27
     - 0.042
   * - flat block, standard cells
     - 26.37
     - 125.90
     - 26.35

With signoff's activity the script lands within 0.1% of signoff at the top and
0.3% in the partition, so the extraction (one nominal OpenRCX pass against
signoff's typical SPEF) matters little. Note that 14,945 of the 214,424 leaf
pins have no entry in signoff's files and keep their ``load.saif`` activity.
We did not find out which pins these are.

Spread over the whole run, the window alone gives 1.88 mW per partition and
1.59 mW at the top. The rest of signoff's figure (1.01 mW per partition and
13.2 mW at the top) comes from the other 93% of the run, in which the top's
ungated tree and registers keep running at 140 MHz. Signoff's figure is
therefore an average over a mostly idle bench run, and the idle ratio must
be taken against the script's full-load figure.

The ``load.saif`` of that run had been cut off in the middle of a net (21,901,312
bytes) when the run stopped, so the figures above come from a copy made again
from ``load_raw.saif`` with ``saif_window.tcl`` (opening at 351,954,189 ps).
The window step now writes beside its target and renames the file when it is
complete.

Results on the final databases
------------------------------

Run signoff-7 (``make signoff`` from a clean checkout of ``2f7b89f``,
release 1.2, cell views of revision 0.1.4) gives, with run signoff-5
(release 1.1) for comparison. The run record signoff-7 explains each change
of more than 2% or 20 ps. Run signoff-6, the first build on 0.1.4, is in its
own record.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
     - signoff-5, slow and fast
   * - ``core_insertion_ns``
     - 4.082
     - 1.788
     - 5.1
     - 4.197, 1.741
   * - ``core_skew_block_ns``
     - 0.466
     - 0.224
     - 0.8
     - 0.575, 0.207
   * - ``core_skew_u_partN_ns``, worst partition
     - 0.421
     - 0.213
     - 0.6
     - 0.348, 0.192
   * - ``core_skew_top_ns``
     - 0.318
     - 0.131
     - 
     - 0.343, 0.157
   * - ``clock_transition_crb_top_ns``
     - 0.250
     - 0.168
     - 0.64
     - 1.086 at slow with 0.1.4 (run kit-move-1)
   * - ``clock_transition_crb_part_ns``
     - 0.213
     - 0.164
     - 0.64
     - 0.181 at slow with 0.1.4 (run kit-move-1)
   * - ``tap_arrival_u_partN_ns``
     - 2.222 to 2.272
     - 0.931 to 0.945
     - 
     - 2.231 to 2.241, 0.922 to 0.926
   * - ``tap_spread_ns``
     - 0.050
     - 0.013
     - 0.2
     - 0.010, 0.005
   * - flat setup WNS, func
     - 0.019
     - 2.088
     - 0
     - 0.333, 2.121
   * - flat hold WNS, func
     - 0.163
     - 0.013
     - 0
     - 0.095, 0.022
   * - flat setup WNS, shift
     - 16.142
     - 18.437
     - 0
     - 16.770, 18.629
   * - flat hold WNS, shift
     - 0.163
     - 0.004
     - 0
     - 0.095, 0.022

The partition alone (``measure-clock-part``) reads 2.257 ns of insertion and
0.427 ns of skew at slow. The four-state check passes on the RTL and on the
laid-out netlists, and idle power is 10.9% of full load (13.87 of 127.09 mW,
typical corner, 0 partition clock edges in the idle window). Every view
passed the views check, read as late and early pairs (see Timing views), and
every partition pin edge of the top lay inside the views' bounds.

Run signoff-5 (``make signoff`` from a clean checkout of ``082b5b3``,
release 1.1) gives, with run signoff-2 (release 1.0) for comparison. Since
release 1.1 the scripts read the sign-off RC corners (capacitance 1.12 times
nominal at slow, 0.88 at fast), so the two columns differ by that as well.
The run record signoff-5 explains each change of more than 2% or 20 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
     - signoff-2, slow and fast
   * - ``core_insertion_ns``
     - 4.197
     - 1.741
     - 5.1
     - 3.883, 1.767
   * - ``core_skew_block_ns``
     - 0.575
     - 0.207
     - 0.8
     - 0.337, 0.183
   * - ``core_skew_u_partN_ns``, worst partition
     - 0.348
     - 0.192
     - 0.6
     - 0.308, 0.173
   * - ``core_skew_top_ns``
     - 0.343
     - 0.157
     - 
     - 0.233, 0.145
   * - ``tap_arrival_u_partN_ns``
     - 2.231 to 2.241
     - 0.922 to 0.926
     - 
     - 2.177 to 2.189, 0.964 to 0.971
   * - ``tap_spread_ns``
     - 0.010
     - 0.005
     - 0.2
     - 0.012, 0.007
   * - ``tap_slew_u_partN_ns``
     - 0.148 to 0.154
     - 0.061 to 0.068
     - figure only
     - 0.131 to 0.138, 0.065 to 0.073
   * - flat setup WNS, func
     - 0.333
     - 2.121
     - 0
     - 0.491, 2.061
   * - flat hold WNS, func
     - 0.095
     - 0.022
     - 0
     - 0.070, 0.024
   * - flat setup WNS, shift
     - 16.770
     - 18.629
     - 0
     - 16.854, 18.627
   * - flat hold WNS, shift
     - 0.095
     - 0.022
     - 0
     - 0.070, 0.024

The four-state check passes on the RTL and on the laid-out netlists, and idle
power is 11.3% of full load (14.11 of 124.74 mW, typical corner, 0 partition
clock edges in the idle window), from the run's own ``measure-power``.

The final databases of run signoff-2 (``make signoff`` from a clean
checkout of ``91aef28``) give, with run signoff-1 for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
     - signoff-1, slow and fast
   * - ``core_insertion_ns``
     - 3.883
     - 1.767
     - 5.1
     - 3.915, 1.785
   * - ``core_skew_block_ns``
     - 0.337
     - 0.183
     - 0.8
     - 0.425, 0.248
   * - ``core_skew_u_partN_ns``, worst partition
     - 0.308
     - 0.173
     - 0.6
     - 0.308, 0.173
   * - ``core_skew_top_ns``
     - 0.233
     - 0.145
     -
     - 0.324, 0.209
   * - ``tap_arrival_u_partN_ns``
     - 2.177 to 2.189
     - 0.964 to 0.971
     -
     - 2.201 to 2.237, 0.970 to 0.990
   * - ``tap_spread_ns``
     - 0.012
     - 0.007
     - 0.2
     - 0.037, 0.020
   * - ``tap_slew_u_partN_ns``
     - 0.131 to 0.138
     - 0.065 to 0.073
     - 0.15 and 0.09
     - 0.132 to 0.137, 0.066 to 0.073
   * - flat setup WNS, func
     - 0.491
     - 2.061
     - 0
     - 0.275, 1.934
   * - flat hold WNS, func
     - 0.070
     - 0.024
     - 0
     - 0.070, 0.033
   * - flat setup WNS, shift
     - 16.854
     - 18.627
     - 0
     - 17.158, 18.733
   * - flat hold WNS, shift
     - 0.070
     - 0.024
     - 0
     - 0.070, 0.033

The flat sessions of signoff-2 read the partition's SPEF with its coupling
at port nodes, which those of signoff-1 dropped (run record views-1). The
top's balance now aims at the partition latency of the corrected views, so
the block-wide skew fell.

The four-state check passes on the RTL and on the laid-out netlists (25
signals known for 800 cycles). Idle power is 11.5% of full load (14.46 of 125.46 mW,
typical corner, 0 partition clock edges in the idle window), from the run's
own ``measure-power``. It was 10.9% in run signoff-1. The rise of 0.85 mW
was not traced to its cells. The top's clock branches now hold 72 balance
buffers against 60, since they aim at a later partition latency.

Run top-final-3 had read 1.209 ns of block-wide skew and boundary hold misses
down to -0.434 ns. The cause and the fix are in the run record closure-1.

Earlier results
---------------

These figures predate the clock fix of run closure-1. Before the final
databases existed the scripts ran on two pairs:

- ``cts``: both CTS databases, with wires estimated from placement;
- ``route``: the top's routed database and the partition's final one, both
  extracted.

The top's tree was built against earlier partition views than the final
partition, so the ``route`` pair shows what the top must still match. No
figure below is final.

Four-state reset check:

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL
     - pass, 25 signals known for 800 cycles
   * - synthesized netlists
     - pass
   * - ``cts`` and ``route`` netlists
     - fail: ``scan_out[1:0]`` of ``u_part0`` unknown from cycle 17
   * - bad case (RTL)
     - fails as planned, ``dither_sign`` unknown

The partition's scan chains end on ``u_datapath.u_odd.u_signal_code.
partial_carry[3:2]``, which have no reset, so the partition's ``scan_out``
can stay unknown after reset in functional mode.

Clock tree, slow corner (ns):

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts``
     - ``route``
     - limit
   * - ``core_insertion_ns``
     - 4.782
     - 4.487
     - 5.1
   * - ``core_skew_block_ns``
     - 0.509
     - 1.161
     - 0.8
   * - ``core_skew_u_partN_ns``, worst partition
     - 0.374
     - 0.359
     - 0.6
   * - ``tap_arrival_u_partN_ns``
     - 2.766 to 2.769
     - 2.576 to 2.606
     -
   * - ``tap_spread_ns``
     - 0.003
     - 0.030
     - 0.2

On the ``route`` pair the top's registers arrive from 3.326 to 3.901 ns and
the partitions' from 4.098 to 4.487 ns, which breaks the block-wide skew
limit.

Flat timing, worst slack (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``cts`` setup
     - ``cts`` hold
     - ``route`` setup
     - ``route`` hold
   * - func, slow
     - 0.104
     - 0.060
     - -0.098
     - -0.445
   * - func, fast
     - 2.154
     - 0.043
     - 1.783
     - -0.229
   * - shift, slow
     - 16.517
     - -0.186
     - 17.840
     - -0.445
   * - shift, fast
     - 18.278
     - -0.181
     - 19.006
     - -0.229

On the ``cts`` pair the shift-mode hold misses are top-level input paths
(``scan_in[1]`` to the configuration reset synchronizer, and the removal
check of ``rst_cfg_n``). On the ``route`` pair the hold misses cross the
boundary: the top's tap registers, clocked about 0.8 ns before the
partitions' registers, launch into the partitions' north input registers
(``coef_wdata_q``, ``row_phase_q``). The setup miss is ``scan_out[6]``
(-0.098 ns).

Idle power, typical corner, ``cts`` pair:

.. list-table::
   :header-rows: 1

   * - run
     - standard-cell power (mW)
     - of full load
   * - full load, 24 rows
     - 124.50
     -
   * - idle, 0 partition clock edges
     - 13.46
     - 10.8%
   * - bad case, every gate open
     - 112.98
     - 90.7%

Every pin of both levels had activity from the simulation in each run. The
top's CTS database with the final partition gave 124.49 mW, 13.46 mW and
10.8% again.

Open points
-----------

- Parasitics are one nominal extraction with the capacitance scaled at slow
  and fast, as signoff does. Resistance is not scaled in either.
