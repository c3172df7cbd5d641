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

The partition abstract has no antenna areas. ``flow/crb_top/antennas.tcl``
runs before global routing and puts an ``sg13g2_antennanp`` beside every
partition input pin and beside every top gate that a partition output drives
(1,088 diodes), then legalizes them.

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
