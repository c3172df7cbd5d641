Top floorplan
=============

The top ``crb_top`` places the four partitions side by side along the south
edge, west to east in column order, and keeps its own logic in a strip along
the north edge. The flow scripts are in ``flow/crb_top`` and the make targets
in ``flow/crb_top.mk``. Figures below name the run in ``runs/`` that produced
them. They rest on the partition's abstract and Liberty views, so they are
estimates until the top is timed against the partition's final views.

Outline
-------

``flow/crb_top/outline.tcl`` derives the outline from the partition LEF and
the synthesized netlist before the floorplan is initialized:

- the width is four partitions, three channels of 30 um and an edge of
  1.92 um on each side;
- the partition step (width plus channel) is a whole number of TopMetal1
  strap pitches of 75.6 um, so the top's straps continue the partitions' own;
- the south strip is 20 um, for the column-bus port buffers;
- the north strip is the taller of the height that a 4:1 outline leaves and
  the height that the top's logic needs at 45% utilization, rounded up to
  whole rows of 3.78 um.

.. list-table:: Outline (run top-place-5)
   :header-rows: 1

   * - item
     - value
   * - partition
     - 952.80 x 801.36 um
   * - partition step
     - 982.80 um (13 pitches)
   * - die
     - 3905.04 x 979.02 um (3.99:1)
   * - north strip
     - 157.66 um
   * - top logic, synthesized
     - 96,348 um2
   * - scan growth
     - 21,047 um2
   * - final estimate, x 1.25
     - 146,744 um2 (23.8% of the strip)

The aspect ratio binds, not the logic, so the strip is lightly filled. The
strip for the logic alone would be 84 um.

Pins
----

``flow/crb_top/pins.tcl`` places the pins by query:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``clk_core``, ``clk_scan``, ``clk_cfg`` at the south end of the strip,
       then resets, row sync and test, then ``s_axi_*``
   * - north
     - ``pix_*`` at the middle of the die, about 1 um apart (99 pins over 94 um)
   * - south
     - ``col_*`` and ``dither_sign`` straight below the partition pin that each
       one serves, on the pin's own layer

The clock pins are placed exactly, so that the root multiplexers can be
placed beside them in the floorplan.

Clock cells and trunk
---------------------

``flow/crb_top/strip.tcl`` places the clock cells in the floorplan and fixes
them:

- each tap gate (``u_tapN.u_gate``, ``sg13g2_slgcp_1``) on the first row above
  its partition's ``clk_core`` pin, with its enable register and the
  inverter after it (a register reset to 1 has one in this kit) beside it;
- the output stage gate in the middle of the strip under the pixel pins,
  with its enable register beside it;
- the root multiplexers ``u_core_clock_mux`` and ``u_cfg_clock_mux`` at the
  west edge beside their clock pins.

The wire from each enable register to its gate is marked do-not-touch, so
repair puts no buffer on it.

``flow/crb_top/trunk.tcl`` runs ahead of the tree builder. It takes every sink
off the two root nets and builds the trunk from ``sg13g2_buf_8`` repeaters,
at most 400 um apart, along the row above the tap gates:

- one run from the core multiplexer to the middle of the four taps
  (x = 2279.6 um, 2279 um, 6 repeaters);
- one run from there to the middle of each pair of taps (983 um, 3
  repeaters);
- one run from there to each tap (491 um, 2 repeaters).

Every tap therefore sits at the end of 3754 um of trunk and 11 equal
repeaters. The trunk nets carry the non-default rule ``clock_trunk`` (double
width and spacing), and the router keeps clock nets that drive no register on
Metal4 and Metal5 (``flow/crb_top/fastroute.tcl``).

The top's registers hang from branch buffers: one at each tap for the core
registers nearest to it, one from the middle of the trunk for the output
gate, and one beside the configuration multiplexer for every ``clk_cfg``
register. The tree builder runs only on the leaf nets below these branches
(``-clk_nets``). ``flow/crb_top/post_cts.tcl`` then adds delay cells ahead of
each branch buffer until the mean arrival of its registers reaches the mean
tap arrival plus the middle of the partition's internal latency range, read
from the partition's slow Liberty view. The configuration registers are
balanced to the same target, since ``clk_cfg`` is timed synchronously with
``clk_core``.

.. list-table:: Clock figures after the tree (run top-cts-3, placement parasitics, partition views from its routed database)
   :header-rows: 1

   * - figure
     - slow
     - fast
     - target
   * - tap arrival at ``clk_core`` pins
     - 2.336 to 2.340 ns
     - 1.060 to 1.063 ns
     -
   * - spread of the four taps
     - 0.004 ns
     - 0.002 ns
     - 0.2 ns
   * - partition internal latency (Liberty)
     - 1.138 to 1.494 ns
     - 0.502 to 0.662 ns
     -
   * - top core registers
     - 3.541 to 3.918 ns
     - 1.609 to 1.940 ns
     -
   * - top ``clk_cfg`` registers
     - 3.655 to 3.817 ns
     - 1.695 to 1.827 ns
     -
   * - latest core register, top or partition
     - 3.918 ns
     - 1.940 ns
     - 5.1 ns
   * - block-wide core skew
     - 0.445 ns
     - 0.378 ns
     - 0.8 ns

The tap arrival of 2.34 ns lies within the plan's 2.7 ns for root, trunk and
tap gate. Each corner was read in a session of its own.

Clock gates and clock transition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's clock gate exists only in size 1. The output stage's gate stands
fixed in the middle of the strip, under the pixel pins, while the tree
builder puts the root of its tree at the middle of the output-stage
registers. In run signoff-5 the gate drove 621 um of wire to that root:
0.17 pF, a 1.07 ns edge and 0.84 ns of delay at slow.

``flow/clock_gate_roots.tcl`` runs at both levels right after the tree is
built, before the balance step and timing repair. It finds every clock gate
by its ``GCLK`` output and measures the distance to each load. Where a load
lies more than 25 um away, an ``sg13g2_buf_16`` is placed beside the gate and
takes over the whole net, so the gate drives only that buffer and the buffer
drives the wire to the tree's root. The tap gates drive their partition pin
buffers within 8 um, and the partition's datapath and calibration gates drive
their roots within 10 um (run signoff-5), so only the output gate is expected
to get a buffer.

The bound on clock transitions follows from the period and the library:

- a tenth of the 7.142 ns ``clk_core`` period is 0.714 ns;
- the cell delay tables are characterised at input transitions of 0.6408 ns
  and then 1.263 ns, so an edge above 0.64 ns is timed by interpolation over
  a wide step.

Every input pin of the clock network (tree buffers, gates, register and SRAM
clock pins) must therefore see at most 0.64 ns, at every corner.
``make measure-clock`` reports the worst pin of each level with the cell that
drives it, and fails above the bound. ``make measure-clock-bad`` gives the
datapath gates a 1 ns edge and must see that figure fail. On the databases of
run signoff-5 the check read 1.086 ns at slow at the output stage's tree root,
driven by ``u_output.u_gate.u_gate``, and 0.181 ns inside the partitions.
In run signoff-6 the script added one buffer, beside the output stage's gate,
whose tree root lay 515 um away. The worst clock transition was then 0.311 ns
at slow in the top (a leaf buffer of the output stage's tree) and 0.213 ns in
the partitions. In run signoff-7 the script again added one buffer, beside
the same gate, whose tree root lay 528.9 um away; the worst clock transition
was 0.250 ns at slow in the top (``clkbuf_leaf_27_u_output.stage_clk/A``,
driven by a ``sg13g2_buf_16`` of the output stage's tree) and 0.213 ns in the
partitions (a leaf of the calibration clock).

Power grid
----------

``flow/crb_top/pdn.tcl`` builds Metal1 rails in the strips and upright
TopMetal1 straps across the whole die. Each net's straps continue the
partition's first TopMetal1 strap of that net at its pitch of 75.6 um, and
``flow/crb_top/straps.tcl`` joins every strap across the partitions, so each
partition supply pin lies under a top strap of its net. The script stops if
any partition TopMetal1 pin is left uncovered. The floorplan of run top-place-5
covered 100 of 100 pins. Metal5 carries no supply in the top and stays free
for the clock trunk. TopMetal2 is left to the chip.

Antennas
--------

The partition abstract has no antenna areas, so the router cannot see the
gate behind a partition input pin, which can be a delay cell of 0.11 um2.
``flow/crb_top/antennas.tcl`` runs before global routing. Every partition
input whose driver stands more than 40 um from its pin gets an
``sg13g2_buf_2`` beside the pin (357 buffers), which timing repair may not
remove. The long wire then ends on a top gate that the router's own antenna
repair sees, and only the short stub from the buffer reaches the partition.
The script then puts an ``sg13g2_antennanp`` beside every partition input
pin and beside every top gate that a partition output drives (1,088 diodes),
and legalizes them. A diode beside a pin is not enough alone, because the
router may join it on Metal3, above a Metal2 run from the pin: in run
signoff-19, without the buffers, a 105 um run on Metal2 took the gate behind
``coef_wdata[25]`` in two partitions to 241.6 and 222.5.

After global routing the flow's repair runs once more with a margin of 30%
(``flow/crb_top/post_global_route.tcl``), and after detailed routing it may
take ten rounds. Each round reroutes the nets around its new diodes and can
break another long tap net, and on the release 1.5 layout the seventh round
left none (run top-final-6). The margin found nothing on that layout.

The sign-off antenna check and the kit's antenna deck count a gate as
protected whenever a diode lies anywhere on its net, also where only a higher
metal joins the two, which is laid after the lower metal is etched. ``make
antenna-strict`` runs a strict copy of the kit's deck, made at run time by
``flow/antenna.mk``, that counts a diode at a layer only where that layer or
a lower one joins it to the gate, on the final GDS of both levels
(``scripts/antenna/strict_report.py`` judges each report). The
kit's rule is a cumulative metal ratio of 200; a gate up to 220 is listed as
marginal and stands, the bar that the sign-off command's notes give for this
deck (``signoff help closing``, section ihp-sg13g2), and a gate over 220 or
any item of another antenna rule fails. ``make antenna-strict-bad`` shows it
on a small layout whose gate reaches its diode only through Metal2: the
kit's deck passes it and the strict deck fails it at a ratio of 308.

On the release 1.5 layout (run signoff-21) the deck finds one gate at or
over 200, inside the partition and so in both GDS files: at partition
coordinates (509.98, 190.3) at 200.8, where the ratio crosses 200 on Metal4,
two gate shapes. It is marginal and stands. None is over 220, and the top's
own wiring has none at or over 200. The release 1.4 layout (run signoff-16)
had three marginal gates inside the partition, at 213.6, 203.0 and 202.2, and
the release 1.2 and 1.3 layouts one at 200.4.

Scan
----

The top's flops are swapped for scan flops after the floorplan
(``flow/crb_part/scan_replace.tcl``) and stitched by location after global
placement (``flow/scan/stitch.tcl``). Run top-place-4 stitched 1,450 flops
into 8 chains, each continuing into its partition's scan input.

Spare cells
-----------

The top carries the same spare clusters as the partition, added by
``flow/spares.tcl`` after the chains are stitched, with the top's own
settings in ``flow/crb_top/config.mk``. The mix, the ties and the
``dont_touch`` rules are given in the partition's floorplan notes (section
Spare cells).

The final database of run signoff-2 holds 7,714 standard cells without fill
(4,338 synthesized, the rest mostly buffers, delay cells and 1,134 antenna
diodes). One to two percent is 77 to 154 cells. The core is cut into
tiles of 975.7 x 161.9 um, four along the die and six high. A tile is a spare
region when the rows cover at least half of it, so the four tiles of the
north strip qualify, one above each partition, and the south strip (an
eighth of its tile) does not. Each region gets one cluster. The logic that a
late change is most likely to touch gets a cluster of its own at the mean
place of its cells: the row sequencer (``u_sequencer``), the line CRC
(``u_output.crc``) and the register file (``u_regs``). That is 7 clusters and
91 spares (1.2% of the final cells).

``make crb_top-spare-check`` counts the spares in every region of the top's
newest database, with the partition's rules, and ``make
crb_top-spare-check-bad`` must see it fail on a copy without spares. Both run
in ``make signoff``.

Run spares-1 took the top from placement through the tree and routing
against the partition views of run signoff-2. Every region kept its
clusters, the tree builder's leaf nets carried 1,462 sinks, none of them a
spare, and detailed routing ended with no violation. The top was not taken
to its final database or signed off with spares. Its tie nets still had the
names of their tie cells, which run spares-2 corrected in the partition (see
the partition's floorplan notes, section Runs with spares).

.. list-table:: Spares per region, top (run spares-1, routed database)
   :header-rows: 1

   * - region
     - spares
     - flops
   * - x0y5, x1y5, x2y5 (with the ``u_regs``, ``u_sequencer`` and ``u_output.crc`` clusters)
     - 26 each
     - 4 each
   * - x3y5
     - 13
     - 2
   * - total, 4 regions
     - 91
     - 14

Metal ECO of release 1.3
------------------------

This section records the release 1.3 ECO. Release 1.4 is a new layout, and
the ECO's files (``eco/release-1.3`` and the ``flow/crb_top/eco*`` scripts)
run at commit ``103a150``, where the paths below are those of that commit.

Release 1.3 answered an unmapped AXI4-Lite access with SLVERR and read ``ID``
as 0x43524202. It was built as a late fix on a taped-out block would be: from
the spares already placed, on the release 1.2 final database, in the metal and
via layers alone. The patch is ``eco/crb_top_patch.txt``, written in gates
against the release 1.2 final netlist, and ``make crb_top-eco`` applies it
(``flow/crb_top/eco.tcl``). The patched RTL (``eco/crb_top_regs.patch``) is
synthesized by the top's own synthesis, and the equivalence check holds the
patched layout to that netlist.

Tapped nets
~~~~~~~~~~~

The change sits at the D inputs of the four registers whose next state
changes. We read each tapped net from the final netlist:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - logic
   * - ``net2871``
     - ``place2873`` (buf_8)
     - ``write_registers``, ``s_axi_awaddr[15:5]`` all 0
   * - ``net3148``
     - ``place3150`` (buf_1)
     - ``write_coefficient``, ``s_axi_awaddr[15:14]`` = 01
   * - ``net3979``
     - ``max_cap3981`` (buf_8)
     - ``write_accept`` (``s_axi_awready``)
   * - ``_0634_``
     - ``_5637_`` (o21ai)
     - old next state of ``s_axi_bresp[1]``
   * - ``net2870``
     - ``place2872`` (buf_4)
     - ``read_registers``
   * - ``_1297_``
     - ``_3742_`` (nor2_2)
     - ``read_coefficient``
   * - ``net2958``
     - ``place2960`` (buf_1)
     - ``read_accept`` (``s_axi_arready``)
   * - ``_2810_``
     - ``_5625_`` (nand2)
     - B1 of ``_5626_``, the o21ai that forms ``s_axi_rresp[1]``
   * - ``_2024_``, ``_2025_``
     - ``_4549_`` (nor2_2), ``_4550_`` (inv)
     - an accepted read of ``ID`` and its inverse
   * - ``_0372_``, ``net3836``
     - ``_4758_`` (a22oi), ``hold3838`` (delay cell)
     - old next state of ``s_axi_rdata[0]`` and ``[1]``

``_2024_`` is ``nor2(_2020_, net2382)``, where ``_2020_`` is low for index 0
(``s_axi_araddr[4:2]``) and ``net2382`` is low for an accepted read of the
register space. At an accepted read every old next state is the OKAY response
(00), and at an accepted read of ``ID`` bit 0 of the old read data is 1 and
bit 1 is 0. So each patch only has to force a value while the accept is high.

Patch
~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - spares
     - next state
   * - ``s_axi_bresp[1]``
     - ``spare_x0y5_5`` (nor2), ``spare_x0y5_10`` (mux2)
     - ``net3979 ? !(net2871 | net3148) : _0634_``
   * - ``s_axi_rresp[1]``
     - ``spare_x0y5_6`` (nor2), ``spare_x0y5_0`` (inv), ``spare_x0y5_7`` (a21oi)
     - B1 of ``_5626_`` becomes ``_2810_ & !(net2958 & !(net2870 | _1297_))``,
       which forces a 1
   * - ``s_axi_rdata[0]``
     - ``spare_u_regs_3`` (nand2), ``spare_u_regs_0`` (inv)
     - ``_0372_ & _2025_``
   * - ``s_axi_rdata[1]``
     - ``spare_u_regs_5`` (nor2), ``spare_u_regs_1`` (inv)
     - ``net3836 | _2024_``

The register D pins of ``s_axi_bresp[1]``, ``s_axi_rdata[0]`` and
``s_axi_rdata[1]`` and the B1 pin of ``_5626_`` move to the new nets. The bit 0
path takes its old next state ahead of the hold delay cell ``hold3808``,
because the setup margin at slow did not allow both the delay cell and two
more gates (below). ``hold3808`` and the used spares' tie cells then drive
nothing. Their output nets keep the driver and lose only their wire, so that
every cell stays in the netlist (the first routed database took the nets off,
and the frozen check counted the 9 tie cells as removed). No cell is added,
removed, moved or resized.

Spares by slack
~~~~~~~~~~~~~~~

Each register's patch was timed in every spare cluster that holds its cells,
on the extracted base, before routing (``make eco-candidates``, run eco-1).
Slack is setup at slow and hold at fast, through the new nets and through the
tapped nets, in ns. A new or rewired net is given a wire capacitance from the
length of its pins' spanning tree, at the median per micron of the tapped nets
(0.187 fF/um at slow).

.. list-table:: Candidate spares (make eco-candidates, run eco-1), slack in ns
   :header-rows: 1

   * - patch
     - cluster
     - setup, new nets
     - setup, tapped nets
     - hold, new nets
     - hold, tapped nets
   * - write response
     - x0y5
     - +0.516
     - +0.347
     - +0.314
     - +0.166
   * - write response
     - u_regs
     - -1.322
     - -1.322
     - +0.500
     - +0.165
   * - write response
     - u_sequencer
     - -2.129
     - -2.129
     - +0.566
     - +0.175
   * - write response
     - x1y5
     - -2.926
     - -2.926
     - +0.646
     - +0.183
   * - read response
     - x0y5
     - +1.448
     - +0.190
     - +0.311
     - +0.311
   * - read response
     - u_regs
     - +1.336
     - -0.016
     - +0.379
     - +0.347
   * - read response
     - u_sequencer
     - +0.700
     - -0.264
     - +0.479
     - +0.376
   * - read response
     - x1y5
     - -0.136
     - -0.510
     - +0.617
     - +0.396
   * - read response, multiplexer
     - x0y5
     - +1.584
     - +0.191
     - +0.257
     - +0.257
   * - read response, multiplexer
     - u_regs
     - +1.462
     - -0.016
     - +0.301
     - +0.301
   * - read response, multiplexer
     - u_sequencer
     - +0.858
     - -0.264
     - +0.404
     - +0.376
   * - read response, multiplexer
     - x1y5
     - +0.294
     - -0.511
     - +0.506
     - +0.396
   * - ID bit 0, multiplexer
     - u_regs
     - -0.101
     - -0.101
     - +0.362
     - +0.362
   * - ID bit 0, multiplexer
     - u_sequencer
     - -0.155
     - -0.155
     - +0.364
     - +0.364
   * - ID bit 0, multiplexer
     - x1y5
     - -0.706
     - -0.706
     - +0.440
     - +0.440
   * - ID bit 0, multiplexer
     - x0y5
     - -1.312
     - -1.312
     - +0.607
     - +0.562
   * - ID bit 0, multiplexer ahead of the delay cell
     - u_regs
     - +0.351
     - +0.351
     - +0.362
     - +0.362
   * - ID bit 0, multiplexer ahead of the delay cell
     - u_sequencer
     - +0.258
     - +0.258
     - +0.364
     - +0.364
   * - ID bit 0, multiplexer ahead of the delay cell
     - x1y5
     - -0.495
     - -0.495
     - +0.440
     - +0.440
   * - ID bit 0, multiplexer ahead of the delay cell
     - x0y5
     - -1.385
     - -1.385
     - +0.607
     - +0.562
   * - ID bit 0, AND ahead of the delay cell
     - u_regs
     - +0.375
     - +0.375
     - +0.424
     - +0.424
   * - ID bit 0, AND ahead of the delay cell
     - u_sequencer
     - +0.262
     - +0.262
     - +0.458
     - +0.452
   * - ID bit 0, AND ahead of the delay cell
     - x1y5
     - -0.567
     - -0.567
     - +0.644
     - +0.504
   * - ID bit 0, AND ahead of the delay cell
     - x0y5
     - -1.451
     - -1.451
     - +0.844
     - +0.628
   * - ID bit 1
     - u_regs
     - +0.400
     - +0.400
     - +0.335
     - +0.335
   * - ID bit 1
     - u_sequencer
     - +0.204
     - +0.204
     - +0.372
     - +0.372
   * - ID bit 1
     - x1y5
     - -0.112
     - -0.112
     - +0.411
     - +0.411
   * - ID bit 1
     - x0y5
     - -0.642
     - -0.642
     - +0.561
     - +0.560

On the base, the worst setup slack through the tapped nets was +0.378 ns
(``net2871``), +0.410 ns (``net2870``) and +0.411 ns (``_0372_``).

Distance alone would have put every patch into the ``u_regs`` cluster. The
write response patch only meets setup in cluster x0y5, between the AXI4-Lite
ports and the register file, since ``s_axi_bresp[1]`` sits beside its port at
the west end. In the ``u_regs`` cluster the read response patch would take the
tapped read address nets below zero, because their branches to it are 280 um
long. The ``ID`` patches need the ``u_regs`` cluster, which lies 110 um from
their registers. The first bit 0 patch, a multiplexer with its A1 left on its
tie, cost 0.5 ns at slow ahead of the delay cell (-0.10 ns), and its A1 pin
then had no router access point (DRT-1231). The AND form ahead of the delay
cell meets both.

Spares left
~~~~~~~~~~~

.. list-table:: Spares per region after the ECO (make eco-crb_top-spare-check, run eco-1)
   :header-rows: 1

   * - region
     - before
     - used
     - left
   * - x0y5
     - 13
     - ``spare_x0y5_0`` (inv), ``_5`` and ``_6`` (nor2), ``_7`` (a21oi), ``_10`` (mux2)
     - 8: 1 buf, 2 flops, 1 inv, 2 nand2, 1 o21ai, 1 xor2
   * - x1y5 (with the ``u_regs`` and ``u_sequencer`` clusters)
     - 39
     - ``spare_u_regs_0`` and ``_1`` (inv), ``_3`` (nand2), ``_5`` (nor2)
     - 35: 3 a21oi, 3 buf, 6 flops, 4 inv, 3 mux2, 5 nand2, 5 nor2, 3 o21ai, 3 xor2
   * - x2y5 (with the ``u_output.crc`` cluster)
     - 26
     - none
     - 26
   * - x3y5
     - 13
     - none
     - 13

The ECO used 9 spares (3 inv, 3 nor2, 1 nand2, 1 a21oi, 1 mux2). Region x0y5
has no multiplexer or a21oi left, so a second fix of the AXI4-Lite responses
near the ports would have to come from x1y5 or from flops' neighbours.

Routing
~~~~~~~

The stage takes the wires off the changed nets and routes them again with
the base's layer adjustments. The detailed router in place stopped on pins of
the changed nets that it found without access point (DRT-1231): as it was,
with the neighbours' wires within 2 um taken off as well, with the pin access
computed afresh, and with the fill taken out. A full reroute of every wire
on its stored guides ran clean but left antenna faults, and it changes every
metal mask. So ``flow/crb_top/eco_route.py`` holds every other wire as a
special wire, a fixed obstacle, with its pins taken off the net, routes the
changed nets, and gives every held net its own wire and pins back.

Two things needed more than that:

- With the neighbours' pins taken off, the router's pin access ignored them,
  and it put a via of a changed net too close to a neighbour's via on the
  same cell. The sign-off routing check found five such Metal2 spacings and
  one Metal3 short at a held via's pad in the first routed database. The held
  vias now also carry their pads as rectangles, and the neighbours of those
  five cells, and five more that the router or the sign-off check reported
  against held wires, are listed in ``eco/crb_top_neighbours.txt`` and routed with the changed
  nets. A neighbour that blocks a changed pin in a later run joins them in
  the next round.
- Two long nets that now end at a spare input (``_0634_`` and ``_2810_``)
  rose to Metal4 on their way, and the spare gate saw up to 421 times its
  area of Metal3 not yet joined to its driver (limit 200). Layer jumps did
  not mend it. The next round routes such a net alone on Metal2 and Metal3,
  where it is whole at Metal3 and each gate is tied to its driver's
  diffusion, and then the other changed nets on every layer.

Run eco-1 routed 34 nets in one round: the 21 changed nets with two pins or
more and the 13 listed neighbours. It ended with no
router violation and no antenna fault, and the stage added no diode. Every
other net kept its wire exactly (``make eco-layers`` and the frozen check).

The stage takes the wires off in the order of the nets' names. Up to run
signoff-9 it took them in the order of the objects' memory addresses (a Tcl
list of database handles sorted as text), which changes from run to run: two
stages on the same build then wrote ECO databases that differed in 2.8
million bytes, with the same DEF and the same GDS. Since commit ``4314d36``
two stages on one build write the same bytes, and the layout is the one of
runs eco-1 and signoff-9.

.. list-table:: Worst new paths on the ECO's sign-off parasitics (make eco-paths, run eco-1), slack in ns
   :header-rows: 1

   * - register
     - setup, slow, func
     - hold, fast, func
     - hold, fast, shift
   * - ``s_axi_bresp[1]``
     - +0.346
     - +0.414
     - +0.371
   * - ``s_axi_rresp[1]``
     - +1.247
     - +0.322
     - +0.279
   * - ``s_axi_rdata[0]``
     - +0.130
     - +0.468
     - +0.467
   * - ``s_axi_rdata[1]``
     - +0.226
     - +0.349
     - +0.305

Setup in shift mode has more than 25 ns on every new path. The worst setup
path, ``s_axi_araddr[13]`` to ``s_axi_rdata[0]``, is an AXI4-Lite input path
with its 7.8 ns budget on ``clk_cfg``. Its slack came out 0.25 ns below the
estimate of the candidate timing, which reckons wire capacitance alone and no
wire resistance.

A layer-by-layer comparison of the base and ECO GDS (``make eco-layers``)
finds Metal1 to Metal5 and Via1 to Via4 changed. Every base layer, TopVia1
and TopMetal1 are the same.

Runs
----

The top was built with ``make crb_top-final`` against the partition views
from its routed database (runs top-place-5, top-cts-3, top-route-3,
top-final-1). Global routing had no overflow, detailed routing ended with no
violations and antenna repair with none. The routed top has 7,101 cells and
153,894 um2 of standard cells.

.. list-table:: Extracted top, one corner per session (run top-final-1)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - tap arrival
     - 1.628 to 1.639 ns
     - 0.703 to 0.707 ns
   * - top core registers
     - 2.790 to 3.404 ns
     - 1.206 to 1.536 ns
   * - block-wide core skew
     - 0.638 ns
     - 0.331 ns
   * - setup WNS
     - +0.62 ns
     - +2.24 ns
   * - hold WNS
     - -0.38 ns
     - -0.19 ns

Extraction made the trunk 0.7 ns faster than the placement estimate on which
the branches were balanced, and hold repair ran on that estimate. The misses
are on scan hops (``SCD`` pins) and ``u_regs`` inputs. The GDS was not
streamed, because the partition GDS exists only once the partition is final.

Open points
-----------

- Hold after extraction misses by up to 0.38 ns (above). The branch balance
  and hold repair need extracted parasitics, or a hold repair after routing.

- Control is not held at the west end of the strip. Inclusive regions for the
  control and output registers made global placement pile the grouped
  registers against the region edges, and setup fell to -3.09 ns (run
  top-place-2), so the placer is left free.
- The top was run against the partition's views from its CTS database. It
  must be run again from the floorplan on the partition's final views.
