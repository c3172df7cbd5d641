Integration notes
=================

``crb_top`` is a hard block of 3905.04 x 979.02 um that is placed once in the
sensor. It contains the four partitions ``u_part0`` to ``u_part3`` (R0, west
to east in column order, lower left corners at x = 1.92 + 982.8 p um,
y = 20 um) and the top's own logic in the strip above them. This is release
1.5, a new layout of both levels on the kit's cell views of revision 0.1.4.
It gave SIGNOFF PASS at both levels in run signoff-21 (commit ``bfb0a6e``),
in the functional and the shift mode at the slow, typical and fast corners.
Release 1.4 was signed off in run signoff-16 (commit ``a684505``). Port
behaviour and registers are in ``doc/interface.rst``, and the changes that
software sees are in its section Changes in release 1.5. Figures name the
run that made them, so those of run signoff-21 belong to the release 1.5
layout.

Pins and layers
---------------

Pin positions below are in block coordinates, read from the final database.
The east edge has no pins.

=========  =========  ================================================  =============================
edge       layer      pins                                              position
=========  =========  ================================================  =============================
west       Metal3     ``clk_core``, ``clk_scan``, ``clk_cfg``           y = 827.40 to 830.76 um
west       Metal3     ``scan_in``, ``scan_out``, ``rst_core_n``,        y = 835.38 to 857.22 um
                      ``test_mode``, ``scan_en``, ``row_sync``,
                      ``rst_cfg_n``, ``row_first``
west       Metal3     ``s_axi_*`` (113 pins)                            y = 858.06 to 976.50 um
north      Metal2     ``pix_valid``, ``pix_crc``, ``pix_first``,        x = 2055.84 to 2149.92 um
                      ``pix_data`` (99 pins)
south      Metal2     ``col_req``, ``col_sel``, ``col_valid``,          x = 801.60 to 947.52 um
                      ``col_data``, ``dither_sign`` (252 pins), each    plus 982.8 um per partition
                      below the partition pin that it serves
over die   TopMetal1  ``VDD``, ``VSS`` straps                           see Power
=========  =========  ================================================  =============================

The top routes signals on Metal2 to TopMetal1 and the partitions on Metal2
to Metal5. TopMetal2 is left free over the whole outline for the chip. Metal5
carries no supply at the top and holds the clock trunk.

Inside the outline:

- each partition has a halo of 2 um, and the rows under the partitions and
  their halos are removed;
- the 30 um channels between partitions and the 1.92 um edges beside them
  hold no cells and no rails;
- every SRAM inside a partition has a halo of 20 um on each side.

The repository defines no keep-out or halo outside the outline. The chip
must set its own spacing to the block.

Clocks
------

No clock is asynchronous to another. The two modes are ``func``
(``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1).

=============  ==================  ============================  ==========================================
clock          period              source                        at the pins
=============  ==================  ============================  ==========================================
``clk_core``   7.142 ns (140 MHz)  sensor clock generator        reference for the other clocks
``clk_cfg``    14.284 ns (70 MHz)  same generator as clk_core    edge-aligned, rising on every second
                                                                 rising edge of ``clk_core``
``clk_scan``   40 ns (25 MHz)      test controller               used on both trees when ``test_mode`` is 1
=============  ==================  ============================  ==========================================

Paths between ``clk_core`` and ``clk_cfg`` are timed as single-cycle paths
between the nearest edges, so the chip must deliver the two edge-aligned at
the block's pins. The block tolerates ``clk_cfg`` up to 0.103 ns later
and 0.174 ns earlier than ``clk_core`` at the pins, on top of the clock
uncertainty in the constraints (0.2 ns setup, 0.05 ns hold). Both bounds are
set by hold at the fast corner, from flat timing of both levels on the
sign-off parasitics (``make measure-flat``, run signoff-21). The Liberty views keep no
check between the two clock pins, so a chip timing run through the views
passes any offset, and the chip must check its offset against these bounds
separately. In ``test_mode`` the root multiplexers beside the clock
pins put ``clk_scan`` on both trees. ``test_mode`` is a static mode select
and is timed only as a constant.

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean arrival of the clock at the block's
own port registers, measured from the clock pin, and not from the clock pin
itself. The input and output delay of each port group are listed in
``doc/interface.rst``. The scan pins take 3.6 ns in the functional mode. In
the shift mode the functional budgets hold against ``clk_scan``, and the raw
resets and the scan pins take 10 ns.

.. table:: Mean arrival at the port registers, run signoff-21 (estimate, through the partition's Liberty view)

   =====================  =====================  ======================  =====================
   clock                  slow (1.08 V, 125 C)   typical (1.20 V, 25 C)  fast (1.32 V, -40 C)
   =====================  =====================  ======================  =====================
   ``clk_core``           3.884 ns               2.437 ns                1.648 ns
   ``clk_cfg``            4.134 ns               2.582 ns                1.748 ns
   ``clk_scan`` (shift)   4.048 ns               2.533 ns                1.716 ns
   =====================  =====================  ======================  =====================

The sensor's registers on the other side of these ports must be clocked from
the same source as the block's clock pin, delayed by the arrival above at each
corner. Any difference between their clock and this reference comes straight
out of the port budget. The reference moves whenever the block's clock tree
changes, so it must be read again from each new release. The hand-off SDC
names the register that carries the reference at each corner (see Hand-off
SDC). A chip timing run that reads the block through its Liberty view has no
such register and must set the reference from this table.

Resets
------

Both resets are active low and may fall or rise at any time relative to the
clocks. Each is synchronized in the top on assertion and on release. The
core logic of the top and of all four partitions enters reset on the fifth
rising ``clk_core`` edge after ``rst_core_n`` falls and leaves it on the
fifth after it rises. The configuration logic does the same on the second
rising ``clk_cfg`` edge after ``rst_cfg_n`` falls or rises. The partitions
take the core reset from the top's synchronizer through a register in each
tap region, so in the functional mode ``rst_core_n`` reaches nothing but
the top's synchronizer. Both clocks must run while a reset is asserted. No
port accepts a transfer while the logic behind it is in reset. In
``test_mode`` the synchronized resets, the partitions' included, are
replaced by the raw ports.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (57.14 ns)
     - - row sequencer, partition pipelines, write-back queues, bank
         schedulers, output stage, BIST controller and the core side of the
         coefficient bridge, with the pixel and column outputs back at 0
       - ``STATUS``, ``ROW``, ``busy`` and ``done`` of ``BIST_CTRL``, and
         ``BIST_FAIL``
       - a pending ``row_first``, so ``pix_first`` waits for the next one
     - - SRAM contents, but a core reset during BIST leaves the coefficients
         undefined, and software then runs BIST again or writes every
         coefficient
       - configuration registers
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles (114.27 ns)
     - - register file, AXI4-Lite interface, coefficient staging and hold
         registers and the configuration side of the bridge (``run`` reads 0)
       - ``STATUS``
     - - a row in progress, which finishes in the core domain
       - ``ROW``, ``busy``, ``done`` and ``BIST_FAIL``, which are held in the
         core domain

``row_sync`` and ``col_valid`` are ignored while a core reset lasts. A
``row_sync`` sampled at the edge at which the core logic leaves reset or at
one of the next 3 edges is ignored entirely: R, the dither sign and
``STATUS`` do not change, so the first ``row_sync`` that counts is sampled on
the ninth rising ``clk_core`` edge after ``rst_core_n`` rises or later.
``dither_sign`` reads 1 within 4 cycles after the core logic enters reset,
which is by the ninth rising ``clk_core`` edge after ``rst_core_n`` falls.
The first row read after a core reset was converted before it, with a dither
sign that the block no longer knows, so its pixels can be off by 2 D times
the gain and the next row's LMS error by 2 D. Software discards that row.

A coefficient or write-back write in the cycle of the reset edge may or may
not land. An access keeps its response if that response reached the
configuration side by the edge at which the core logic entered reset.
Otherwise it completes with SLVERR, and its word is then either written whole
or not at all. The register file is in the configuration domain and stays in
service during a core reset alone. It learns of a core reset from the
synchronizer's second stage, so coefficient and BIST accesses wait with ready
low from the first ``clk_cfg`` edge after the second rising ``clk_core`` edge
after ``rst_core_n`` falls until the core logic has left reset. The last
such handshake comes at the latest on the fourth edge, before the core logic
enters reset (*Freeland-CRB interface*, section Where requests meet).

The functional constraints bound both raw resets to 5.0 ns from the pin to
the first stage of their synchronizers in the top, with clock latency
ignored, so that each first stage samples its port within one core cycle of
the pin.
No Liberty arc can carry such a bound, because a setup arc takes the capture
clock's latency off. The functional view therefore gives the resets their
recovery arcs to the top's synchronizers instead, and the chip's timing must
keep the bound on the reset nets as the hand-off SDC states it. Inside the
block the partitions' ``rst_n`` pins are ordinary synchronous inputs from the
tap registers, with the north budget of the partition's other inputs.

Power
-----

The block's supply pins are upright TopMetal1 straps, 2.2 um wide at a pitch
of 75.6 um, across the whole die height:

- ``VSS`` at x = 25.12 + 75.6 k um (52 straps);
- ``VDD`` at x = 62.92 + 75.6 k um (51 straps).

Over the partitions the top's straps continue the partitions' own straps, so
every partition supply pin lies under a top strap of its net. The chip's
TopMetal2 grid must land on these straps, and at least as densely as the
feed points that the IR check assumed. These are horizontal TopMetal2 straps
of each net at a pitch of 100 um (``VDD`` at y = 25 + 100 j um, ``VSS`` at
y = 75 + 100 j um), feeding every crossing with a TopMetal1 strap of the same
net. That gives 510 ``VDD`` and 520 ``VSS`` points at the top and 96 and 104
for the partition alone. ``scripts/power_sources.py`` writes them into the
``[power]`` tables of ``signoff/crb_top.toml`` and ``signoff/crb_part.toml``.

The limit is 3% static drop per rail for the block, shared as 1.5% to each
level because the drops add.

.. table:: Static IR drop, worst rail, run signoff-21

   ============  =====  =======
   level         limit  drop
   ============  =====  =======
   ``crb_top``   1.5%   0.107%
   ``crb_part``  1.5%   0.028%
   sum           3%     0.135%
   ============  =====  =======

The drop is taken from the assumed feed points, so any drop in the chip's
grid down to TopMetal2 comes on top of these figures.

Hand-off figures
----------------

The tap arrivals are the clock arrival at each partition's ``clk_core`` pin,
from the block's clock pin. They come from ``make measure-clock`` on the
final databases of run signoff-21 (commit ``bfb0a6e``), with both levels read
flat from their own netlists and parasitics. The tolerated offset of
``clk_cfg`` is that of section Clocks, from ``make measure-flat`` of the same
run.

=======================================  ==============================  ==============================  ======
figure                                   slow                            fast                            limit
=======================================  ==============================  ==============================  ======
tap arrival, ``u_part0`` to ``u_part3``  2.262, 2.228, 2.258, 2.260 ns   0.939, 0.926, 0.939, 0.939 ns
tap spread                               0.034 ns                        0.014 ns                        0.2 ns
core insertion delay                     4.047 ns                        1.754 ns                        5.1 ns
block-wide core skew                     0.451 ns                        0.199 ns                        0.8 ns
worst clock transition                   0.208 ns                        0.153 ns                        0.64 ns
``clk_cfg`` offset tolerated, late       0.146 ns                        0.103 ns
``clk_cfg`` offset tolerated, early      0.549 ns                        0.174 ns
=======================================  ==============================  ==============================  ======

Idle standard-cell power, with every region gated, is 11.2% of full load
(14.29 of 127.61 mW) against a limit of 15%. Both figures are taken at the
typical corner and leave the SRAMs out. Full load is the workload bench's
24-row window, and idle is a 2,000-cycle window with ``run`` at 0, in which
no partition clock edge was seen. The activity is SAIF from Verilator on the
final netlists. The figure comes from the ``make measure-power`` step of run
signoff-21.

Release 1.5
-----------

Release 1.5 is a new layout of both levels, so a chip that took release 1.4
needs a full mask set. It was signed off in run signoff-21 (commit
``bfb0a6e``). The top's ports, the port budgets, the 5.0 ns
bound on the raw resets and the minimum reset lengths do not change, and
``ID[7:0]`` reads 0x04. The chip sees two differences:

- The core logic enters and leaves reset on the fifth rising ``clk_core``
  edge after ``rst_core_n`` falls or rises, three edges later than in release
  1.4. Every partition now does so at the same edge as the top, where a
  partition behind a closed tap gate used to enter later.
- A coefficient or BIST access no longer completes its handshake while the
  core logic is in reset. In release 1.4 one whose ready had been raised one
  ``clk_cfg`` cycle ahead could complete one or two core cycles into the
  reset, answered SLVERR.

Release 1.4
-----------

Release 1.4 is a new layout. The outline, the pin positions and the partition
places are those of release 1.2 and 1.3, but every mask layer changes, the
partition's included, so a chip that took release 1.3 needs a full mask set.
Software can tell the releases apart by ``ID[7:0]`` (0x01 for releases 1.0 to
1.2, 0x02 for release 1.3, 0x03 for release 1.4).

Hand-off files
--------------

The files are built by ``make handoff`` into ``build/handoff/``, and the
list below is what that target collects for each level.

.. list-table::
   :header-rows: 1

   * - kind
     - ``crb_top``
     - ``crb_part``
   * - GDS
     - ``crb_top.gds``, partitions included
     - ``crb_part.gds``
   * - LEF abstract
     - ``crb_top.lef``
     - ``crb_part.lef``
   * - Liberty per corner
     - ``crb_top_func_slow.lib``, ``_typ``, ``_fast``, and the same for
       ``shift``, each with its early view ``crb_top_MODE_CORNER_early.lib``
       (see Timing views)
     - ``crb_part_slow.lib``, ``_typ``, ``_fast``, each with its early view
       ``crb_part_CORNER_early.lib``
   * - netlist, with antenna diodes
     - ``crb_top.v``
     - ``crb_part.v``
   * - SPEF per corner
     - ``crb_top_slow_1p08V_125C.spef``, ``_typ_1p20V_25C``,
       ``_fast_1p32V_m40C``
     - the same for ``crb_part``
   * - SDC per mode and corner
     - ``crb_top_func_slow_1p08V_125C.sdc`` and the same for ``shift``,
       ``_typ_1p20V_25C`` and ``_fast_1p32V_m40C``
     - the same for ``crb_part``

``manifest.txt`` lists every file with its SHA-256, and
``manifest-dateless.txt`` a digest of every GDS and SPEF taken without its
write dates, so that two builds of one layout can be compared. The current
hand-off was built by ``make handoff`` in run signoff-21 from that run's
databases and extraction (commit ``bfb0a6e``), and both manifests are kept
in ``runs/handoff-manifest-release-1.5.txt``. Release 1.4's is
``runs/handoff-manifest-release-1.4.txt`` and release 1.2's
``runs/handoff-manifest.txt``. The
netlists are written from the final databases with the antenna diodes kept,
because the SPEF names their pins. The flow's own final netlist leaves them
out, and read with the SPEF it gave 315 warnings on ``crb_part`` and 6,550 on
``crb_top`` (53 and 1,134 unknown diode instances), with 4 and 73 nets left
with only part of their parasitics. The SPEF files are the
sign-off run's own extraction, so ``make signoff`` must have run on the same
databases.

Timing views
------------

The top has a pair of Liberty views per mode and corner, a late one and an
early one, and its arcs differ between the modes:

.. list-table::
   :header-rows: 1

   * - view
     - mode
     - clocks
     - use
   * - ``crb_top_func_slow.lib``, ``_typ``, ``_fast``, each with its
       ``crb_top_func_CORNER_early.lib``
     - functional, ``test_mode`` and ``scan_en`` at 0
     - ``clk_core``, ``clk_cfg``
     - every functional timing run of the chip
   * - ``crb_top_shift_slow.lib``, ``_typ``, ``_fast``, each with its
       ``crb_top_shift_CORNER_early.lib``
     - scan shift, ``test_mode`` and ``scan_en`` at 1
     - ``clk_scan``
     - the chip's scan shift mode

A Liberty arc has one delay table, and ``write_timing_model`` writes every
clock-to-output arc from the late arrival. Revision 0.1.4 gives every input
pin of the cell library a capacitance range, so inside the block the early
clock runs up to 0.1 ns ahead of the late one, and a late view alone gives
the earliest output that much too late, which is optimistic for the chip's
hold. The early view of each pair is written in an OpenSTA session of its
own that reads a copy of the kit's cell Liberty with every capacitance range
at its lower end (``make early-liberty``, in the build folder only). It keeps
every line of the late view except the clock-to-output and through tables,
which come from that session (``scripts/measure/early_view.tcl``), so both
views of a pair carry the same pins, arcs and setup and hold checks. Read the
late view as the maximum library and the early view as the minimum library of
the corner (in OpenSTA ``read_liberty -max`` and ``read_liberty -min``). A
timer that takes one library per corner must time setup with the late view
and hold with the early view, in runs of their own.

The functional view has no arc through the test-mode reset bypass and no
arc on ``scan_en``, ``test_mode`` or ``clk_scan``. The shift view has no arc
on ``clk_core``, ``clk_cfg``, ``scan_en`` or ``test_mode``. Both mode
controls are static in each mode and must be held by case analysis in the
chip's constraints, as the hand-off SDC does. A chip mode in which
``scan_en`` switches between shift and capture is not covered by either
view.

The views are written by ``flow/crb_top/top_views.tcl`` from flat timing of
the top's and the partition's final netlists with their own parasitics, one
OpenSTA session per mode and corner, so no partition abstraction sits inside
them. Each arc is counted from an ideal edge at the block's pin and holds no
port load, so the chip's own drivers and loads come on top of it. The clock
to output tables are indexed by load only, so the chip's clock edge at the
pin is not counted either.

In the functional view the raw resets get recovery arcs to their
synchronizers. Their 5.0 ns bound ignores clock latency, which no Liberty arc
can hold, so the chip's timing must keep it from the hand-off SDC (see
Resets).

The partition's views serve the top's own flow and sign-off, and come in the
same pairs (``crb_part_CORNER.lib`` and ``crb_part_CORNER_early.lib``). The
top's hold repair at the fast corner reads the early view. The sign-off
command takes one Liberty view per corner for a hardened block, so the top's
sign-off reads the late views alone; its hold at the partitions' outputs is
therefore optimistic by the early and late clock difference, and the flat
timing of both levels (``make measure-flat``) stands in for it (the
``tool:`` row of ``signoff/pending``). Their setup and
hold arcs are scalar, so they are written with the slowest and the fastest
edge that the top delivers at each partition pin (``make part-edges``, in
``flow/crb_top/part_edges.tcl``): setup with the slowest data edge and the
fastest clock edge, hold with an ideal data edge and the slowest clock edge.
Every data pin carries a maximum transition of 0.6 ns, the ceiling of those
bounds, which the top's repair and its sign-off hold.
``make measure-part-pins`` requires every edge of the final top to lie inside
the bounds.

Hand-off SDC
------------

The block was signed off with ``constraints/crb_top_func.sdc`` and
``crb_top_shift.sdc`` (and the same for ``crb_part``), which take every port
budget from ``at_mean_arrival`` in the sign-off command's own SDC library.
That library is not part of the hand-off. ``make handoff`` therefore writes one
SDC per level, mode and corner that reads in a plain OpenSTA session with no
other file. Each is the mode's SDC with the port file written in, so the
clocks, port delays, exceptions with their written reasons, derates, drivers,
loads and case analysis stay as signed off. Only the reference changes from a
call to a named pin. It is the clock pin of the register that
``at_mean_arrival`` chose for each clock, the one nearest the mean arrival of
that clock over the block's registers. The choice differs between corners,
so each corner has a file of its own, and the file states the pin and the
mean arrival in a comment. The pins belong to the final databases of run
signoff-21 and are chosen again from each new database.

``scripts/handoff/sdc_write.tcl`` writes the files. It reads the final
database, the sign-off extraction and the libraries of one corner in an
OpenROAD session as the sign-off timing does, sources the project's SDC there
and writes its text with the chosen pins in place. In run handoff-sdc-1 every
chosen pin was the one that the sign-off run reports for the same mode and
corner.

Each corner is timed with these files:

.. list-table::
   :header-rows: 1

   * - corner
     - SDC
     - SPEF
     - cell and SRAM Liberty
   * - slow
     - ``crb_top_func_slow_1p08V_125C.sdc``, ``crb_top_shift_slow_1p08V_125C.sdc``
     - ``crb_top_slow_1p08V_125C.spef``
     - ``sg13g2_stdcell_slow_1p08V_125C``, SRAMs ``slow_1p08V_125C``
   * - typical
     - ``crb_top_func_typ_1p20V_25C.sdc``, ``crb_top_shift_typ_1p20V_25C.sdc``
     - ``crb_top_typ_1p20V_25C.spef``
     - ``sg13g2_stdcell_typ_1p20V_25C``, SRAMs ``typ_1p20V_25C``
   * - fast
     - ``crb_top_func_fast_1p32V_m40C.sdc``, ``crb_top_shift_fast_1p32V_m40C.sdc``
     - ``crb_top_fast_1p32V_m40C.spef``
     - ``sg13g2_stdcell_fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``

The partition's files carry ``crb_part`` in place of ``crb_top``. The top is
timed with the four partitions read through ``crb_part_slow.lib``,
``_typ`` or ``_fast``, as in its sign-off. The session reads the Liberty,
links the netlist, reads the SDC and then the SPEF, and times with on-chip
variation and with recovery, removal and clock gating checks enabled. The
SDC sets the clocks propagated itself. The SPEF can also be read ahead of the
SDC, which gave the same slacks on two of the files in run handoff-sdc-1.

The cell Liberty is the kit's own in ``PDK_ROOT``, revision 0.1.4, which the
flow and the sign-off read from release 1.2 on. Release 1.1 was signed off
with the copy in OpenROAD-flow-scripts' platform folder (revision 0.1.3); its
views must not be mixed with these. Revision 0.1.4 gives every input pin a
capacitance range, which OpenSTA applies as a smaller load on early paths and
a larger one on late paths (``runs/kit-move-1.rst``). A chip timed with
another revision, or with a tool that ignores the ranges, will read up to
about 30 ps of hold more than the sign-off did. The SRAM Liberty is the kit's.

Check
~~~~~

``make handoff-sdc-check`` times each of the twelve files in its own OpenSTA
session that reads only the hand-off netlist, SPEF and SDC, the partition's
hand-off Liberty at the top, and the Liberty named above. A session fails on:

- any warning while the files are read, such as an unknown file, object or
  command;
- a net with only part of its parasitics;
- a number of timed endpoints, setup or hold, other than the sign-off run's;
- a worst slack of any path group, setup or hold, more than 5 ps from the
  sign-off run's report for the same level, mode and corner, or a group found
  on one side only;
- a figure that cannot be read, or a session that stops before its verdict.

The endpoint count is there because a port delay that is left out removes
its port's paths from timing without moving any group's worst slack.
``make handoff-sdc-check-bad`` runs the check on three edited copies of
``crb_top_func_slow_1p08V_125C.sdc`` from ``tests/cases/handoff_sdc`` and
passes only when every copy fails as its case expects.

In run signoff-21 the check agreed with the sign-off run to better than
0.1 ps in every path group and check at every level, mode and corner (81 rows), and
its bad cases failed as expected.
In runs signoff-6 and signoff-7 the check, reading the kit's 0.1.4 Liberty, again agreed
with the sign-off run to better than 0.1 ps in every path group at every
level, mode and corner, with the same endpoint counts, and its bad cases
failed as expected; the worst slacks are those of ``runs/signoff-7.rst``.
Results of ``make handoff-sdc-check`` in run signoff-5 (release 1.1, cell
views 0.1.3), on that run's databases, worst slack over all path groups in
ns. Every path group agreed
with the sign-off run to better than 0.1 ps, and the timed endpoints agreed
in number.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - groups (setup, hold)
     - setup
     - hold
   * - ``crb_part``
     - func
     - slow
     - 3, 2
     - 0.681
     - 0.094
   * - ``crb_part``
     - func
     - typical
     - 3, 2
     - 1.228
     - 0.057
   * - ``crb_part``
     - func
     - fast
     - 3, 2
     - 1.503
     - 0.021
   * - ``crb_part``
     - shift
     - slow
     - 2, 2
     - 26.012
     - 0.094
   * - ``crb_part``
     - shift
     - typical
     - 2, 2
     - 27.485
     - 0.057
   * - ``crb_part``
     - shift
     - fast
     - 2, 2
     - 28.320
     - 0.021
   * - ``crb_top``
     - func
     - slow
     - 4, 3
     - 0.305
     - 0.124
   * - ``crb_top``
     - func
     - typical
     - 4, 3
     - 1.451
     - 0.074
   * - ``crb_top``
     - func
     - fast
     - 4, 3
     - 2.131
     - 0.068
   * - ``crb_top``
     - shift
     - slow
     - 2, 2
     - 16.742
     - 0.124
   * - ``crb_top``
     - shift
     - typical
     - 2, 2
     - 17.880
     - 0.074
   * - ``crb_top``
     - shift
     - fast
     - 2, 2
     - 18.579
     - 0.068

The bad cases failed as expected in run signoff-5:

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - failure
   * - ``pixel_delay_removed``
     - setup output delay of ``pix_*`` removed
     - 5,102 setup endpoints against 5,201, every worst slack unchanged
   * - ``cfg_uncertainty_removed``
     - setup uncertainty of ``clk_cfg`` removed
     - ``clk_cfg`` setup 0.200 ns above the sign-off figure
   * - ``row_port_misspelled``
     - ``row_first`` named ``row_start`` in its setup input delay
     - warning of an unknown port, and one setup endpoint short

Estimates and open points
-------------------------

- The port timing reference and the top's own sign-off timing read the
  partition through its Liberty view, so they are estimates in that sense.
  The top's hand-off views do not: they are written from flat timing.
- The idle power figure rests on the typical corner alone and is an
  estimate for the other corners.
- The sign-off extraction is nominal, with the wire capacitance taken 12%
  higher at slow and 12% lower at fast. The SPEF files of the hand-off carry
  that scale in their capacitance unit, and the flat figures and the views
  use the same.
- No chip-level IR analysis was run. The block was checked only from the
  assumed TopMetal2 feed points above.
- ``make measure-views-check`` compared every Liberty view pair with the
  flat timing of its level on the databases of run signoff-21 and passed:
  every figure within 5 ps, and the earliest outputs on the pessimistic side
  or within 3 ps. The top's views carry no reset bound (see Resets). The
  figures per corner are in ``doc/measurements.rst``. On run signoff-6's
  databases, with one view per corner, the earliest outputs read up to
  0.081 ns (partition) and 0.130 ns (top) later than flat timing; those
  views must not be used.
- The top's own sign-off read the partitions through their late views alone
  (see Timing views), so its hold at the partitions' outputs is optimistic by
  up to 0.077 ns at slow; flat timing passes hold there.
- Flat timing, which reads both netlists with their sign-off parasitics, is
  met in both modes (setup +0.134 ns, hold +0.034 ns worst, run signoff-21),
  and so are the reset assertion paths through the clear pins (setup
  +0.146 ns, hold +0.408 ns), with the reset assertion paths to ``scan_out``
  in func mode left out (-0.934 ns at slow), since only the shift mode reads
  those pins.
