Partition floorplan
===================

The partition ``crb_part`` is a block of 952.80 x 801.36 um with a core of
933.60 x 786.24 um (9.60 um margin east and west, 7.56 um north and south).
The coefficient banks lie along the west part of its north and south edges,
the two history banks at the west end of the middle band, and the logic fills
the rest. Column data enters on the south edge and pixels leave on the north
edge, both in the east part, so the datapath runs north through the east end
of the middle band and fetches its coefficients from the banks above and
below it.

The flow scripts are in ``flow/crb_part`` and the floorplan check is
``scripts/floorplan_check.tcl``. Figures below name the run in ``runs/`` that
produced them.

Outline
-------

Width
~~~~~

The partitions stand 30 um apart, and the top repeats the partition's
TopMetal1 straps across the whole die. The partition step (width plus channel)
must therefore be a whole number of strap pitches. We keep the platform's
TopMetal1 strap pitch of 75.6 um (20 rows) and take 13 pitches:

- step 13 x 75.6 = 982.8 um, width 982.8 - 30 = 952.8 um (1985 sites);
- block width 4 x 952.8 + 3 x 30 = 3901.2 um.

The 1P bank is 784.48 um wide, so 13 pitches is the narrowest step that leaves
a useful east part for the pins. Route-4 compared 13 and 14 pitches.

Height
~~~~~~

``flow/crb_part/outline.tcl`` derives the height from the synthesized netlist
before the floorplan is initialized:

- logic area is every standard cell except the ABC buffers, which the flow
  removes in the same stage;
- scan growth is the area difference between each flop and its scan twin;
- tree and repair growth is a factor of 1.30 on top of both, measured on
  route-4;
- the core not covered by macros is that final area over 0.52.

The core height is rounded up to whole rows (3.78 um). It can never be less
than the macro column at the west end, which holds two coefficient banks, two
history banks, four halos of 20 um, the 80 um history channel and two bank
channels of 20 um.

.. list-table:: Height derivation (run synth-3)
   :header-rows: 1

   * - item
     - value
   * - logic area without ABC buffers
     - 150,922 um2
   * - scan growth (1,501 flops)
     - 21,787 um2
   * - final standard-cell area, x 1.30
     - 224,522 um2
   * - macro area
     - 301,402 um2
   * - core height for 52%
     - 786.24 um (208 rows)
   * - macro column
     - 711.50 um

The area sets the height. With the plan's 20 um buffer strip the block is
3901.2 x (801.36 + 20 + strip) um, so a north strip of about 155 um gives 4:1.

Macro arrangement
~~~~~~~~~~~~~~~~~

The plan put the history banks at the east end of the middle band. At the
narrow width that closed the north-east corner, where the north interface
logic sits, between the even coefficient bank and the even history bank, and
global routing failed with 805 overflows in the channel between them
(route-3). With the history banks at the west end the east end of the middle
band is open from the north pins to the south pins, and global routing had no
overflow (route-4).

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area (no fill, no decap) over the core area
not covered by macros. ``scripts/floorplan_check.tcl`` reports it and fails
above the target of 52%. It also prints the figure with macros counted, which
is what sign-off reports as ``utilisation_pct``. CI runs the check on the
placed partition, where it passes at 45.9%.

The final stage does not meet the target. It is at 54.6% (236,427 um2 of
cells over 432,631 um2, run signoff-21), and ``make crb_part-check-final`` fails on it. The
outline cannot take the difference. The width is fixed by the TopMetal1 pitch
of the partition step, and the outline limit of 770,000 um2 leaves room for
one more row (805.14 um, 767,137 um2), which would give 54.2%. Meeting 52% in
that outline needs at most 226,800 um2 of cells, 4.1% less than the final
stage has. The item stands in ``signoff/pending`` as
``partition_utilization_final``.

.. list-table:: Utilization by stage
   :header-rows: 1

   * - run
     - stage
     - cell area
     - utilization
     - with macros
   * - route-7
     - placement, scan chains stitched
     - 194,732 um2
     - 45.0%
     - 67.6%
   * - final-3
     - final, after the ECO
     - 227,822 um2
     - 52.7%
     - 72.1%
   * - spares-2
     - placement, with 182 spares
     - 198,664 um2
     - 45.9%
     - 68.1%
   * - spares-2
     - final, with 182 spares
     - 234,938 um2
     - 54.3%
     - 73.1%
   * - signoff-16
     - placement, release 1.4
     - 198,633 um2
     - 45.9%
     - 68.1%
   * - signoff-16
     - final, release 1.4
     - 236,268 um2
     - 54.6%
     - 73.2%
   * - signoff-21
     - placement, release 1.5
     - 198,749 um2
     - 45.9%
     - 68.1%
   * - signoff-21
     - final, release 1.5
     - 236,427 um2
     - 54.6%
     - 73.3%

Macros
------

Every signal pin of both SRAMs lies on the bottom edge of its LEF view, on
Metal2. R0 therefore faces the pins south and MX faces them north. The
supplies ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are upright Metal4 pins over the
whole macro, with ``VDD!`` in the periphery rows (bottom 38.8 um of the 1P bank
in R0) and ``VDDARRAY!`` over the array.

.. list-table:: Macro places (run final-3)
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - pins face
   * - ``u_even_coefficients.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - R0
     - 9.60, 675.02
     - south
   * - ``u_odd_coefficients.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX
     - 9.60, 7.56
     - north
   * - ``u_even_history.u_macro``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - R0
     - 9.60, 440.68
     - south
   * - ``u_odd_history.u_macro``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - MX
     - 9.60, 223.71
     - north

- The coefficient banks sit flush with the core's west edge and its north or
  south edge. Their 64 output bits are spread over 780 um of pin edge, so the
  output registers line the banks and the datapath gathers the words in the
  middle band.
- The history banks sit flush with the core's west edge, centred on the middle
  of the core, with an 80 um channel between their pin edges for the
  calibration logic.
- Each macro has a halo of 20 um on every side. The rows under the macros and
  their halos are removed (``cut_rows``), so no cell can land there.
- The macros are placed by ``flow/crb_part/macros.tcl``, which finds each bank
  by its master and an ``even`` or ``odd`` in its instance name and stops if
  it does not find exactly one.

Pins
----

All signal pins lie in the east part of the north and south edges, from
x = 799.08 um (east edge of the coefficient banks plus 5 um) to
x = 947.80 um, a span of 148.7 um. ``flow/crb_part/pins.tcl`` finds the ports
by name pattern and gives each interface a slice of the span in proportion to
its pin count. The north edge carries 209 pins, so pins use both upright
layers (Metal2 and Metal4), on every second track (route-7).

.. list-table::
   :header-rows: 1

   * - edge
     - order, west to east
   * - north
     - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``; ``coef_*``; ``bist_*``; ``pix_*``; ``row_*``
   * - south
     - ``col_req``, ``col_sel``; ``col_valid``, ``col_data``; ``dither_sign``

The clock pin is at the west end of the north span, nearest the middle of the
partition. The north span lies under the top's tap region.

Power grid
----------

``flow/crb_part/pdn.tcl`` builds a core grid and a macro grid.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - cell rails
     - 0.44 um
     - rows
   * - Metal5
     - straps over the SRAMs, VDD and VSS alternating
     - 2.0 um
     - 20 um (10 um between nets)
   * - TopMetal1
     - upright straps, the partition's supply pins
     - 2.2 um
     - 75.6 um (37.8 um between nets)

- The TopMetal1 straps are centred at x = 23.2 + 75.6 k um (VSS) and
  x = 61.0 + 75.6 k um (VDD) in partition coordinates. With the 982.8 um step
  the pattern continues unbroken from one partition to the next, so the top's
  straps of the same pitch and offset cover every partition strap.
- The cell rails join TopMetal1 through via stacks. The Metal5 straps join the
  SRAMs' Metal4 pins and the TopMetal1 straps. At 20 um pitch each net crosses
  the 38.8 um periphery rows and the array rows of every macro at least once.
- The partition leaves TopMetal2 to the top, which connects from there.

Grid pitches with the kit's revision 0.1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 0.1.4 of the technology LEF sets the TopMetal1 routing pitch to
3.28 um, which is the layer's minimum width plus its minimum spacing (1.64 um
each). Revision 0.1.3 gave 2.28 um, a pitch at which two neighbouring wires
could not both be drawn. The TopMetal1 tracks of both levels now use 3.28 um
with an offset of 1.64 um (``flow/*/tracks.tcl``).

The strap pitch is set by the partition step, not by the routing pitch, so it
stays at 75.6 um:

- the straps are special wires, and the router treats them as blockages
  wherever they fall on the track grid;
- 13 strap pitches still make the 982.8 um step, so the top's straps cover
  every partition strap with the same offsets as before;
- the 35.6 um between two neighbouring straps of different nets holds 10
  TopMetal1 tracks at 3.28 um, where 14 were counted at the old pitch. The partition routes
  only up to Metal5, and the top's TopMetal1 signal wires cross the
  partitions between these straps.

The via rule between Metal5 and TopMetal1 is now ``viaTop1Array``, with a
Metal5 enclosure of 0.1 um (0 before) and a TopMetal1 enclosure of 0.42 um
(0.61 before). pdngen takes the rule from the LEF, so the grid script is
unchanged. The IR-drop figures on this grid are those of the release 1.2
sign-off run (``runs/signoff-7.rst``; run signoff-6 read the same to
0.001 points).

- For the IR-drop check the partition is fed where its TopMetal1 straps cross
  an assumed chip TopMetal2 grid of 100 um pitch (``scripts/power_sources.py``
  writes the points into ``signoff/crb_part.toml``).

Port budgets
------------

All budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), with the uncertainty of 0.2 ns setup and 0.05 ns hold,
5% derates and the top's port driver (``sg13g2_buf_2``) and load (20 fF).

South pins take the top's budgets plus 0.4 ns for the top's port buffer and
wire:

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - max
     - min
   * - ``col_valid``, ``col_data``
     - in
     - 3.2 + 0.4 = 3.6 ns
     - 0
   * - ``col_req``, ``col_sel``, ``dither_sign``
     - out
     - 3.0 + 0.4 = 3.4 ns
     - 0

Every functional north pin is registered on both sides, so the 6.942 ns left
after uncertainty is split between two short paths. The partition's part is
one register, a port buffer and the wire to the pin. The top's part is the
same plus the clock skew between the top's tap registers and the partition's
registers, for which we allow the block-wide skew of 0.8 ns. We give the top
3.9 ns and keep 3.04 ns in the partition.

.. list-table:: North budget, measured after the clock tree (run cts-2 on the earlier 15-pitch outline, slow corner; not measured again on the final outline, where signoff's port budgets pass)
   :header-rows: 1

   * - path
     - budget
     - used
     - slack
   * - north input pin to register
     - 3.04 ns
     - 1.86 ns
     - 1.18 ns
   * - register to north output pin
     - 3.04 ns
     - 0.66 ns
     - 2.38 ns
   * - top: tap register, buffer, 100 um wire, setup, 0.8 ns skew (estimate)
     - 3.90 ns
     - about 2.0 ns
     - about 1.9 ns

The partition's figures include each register's clock offset from the mean
arrival. The top's figure is an estimate from the plan's 0.47 ns clock-to-output and
0.3 ns setup, until the top is placed. The scan pins take the north budget in
both modes. ``rst_n`` takes the north input budget in the functional mode,
because it comes from a register in the top's tap region and reaches only
the partition's reset register. In shift mode it drives the registers
through the bypass and has an input delay of 10 ns against ``clk_scan``.

Scan
----

``flow/crb_part/scan_replace.tcl`` swaps every flop for its scan twin at the
end of the floorplan step, ahead of the power grid, and ``flow/scan/stitch.tcl``
stitches two chains by location after global placement (``doc/scan.rst``).
The flow reads ``constraints/crb_part_flow.sdc``, which is the functional mode
with ``scan_en`` left free, so that hold repair also covers the shift paths.

Spare cells
-----------

A late functional change must be possible as a metal-only ECO, so the
partition carries spare cells from placement on. They are added by
``flow/spares.tcl``, which both levels share, right after the chains are
stitched at the end of global placement (``flow/post_global_place.tcl``). No
spare can therefore join a chain, and the spare flops are plain
``sg13g2_dfrbpq_1``, which the scan check never counts.

Mix
~~~

Every cluster holds the same 13 cells. The mix builds a small change of a few
gates or a bus bit, and up to two new registers, without leaving the
cluster:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - width
     - use
   * - ``sg13g2_inv_1``
     - 2
     - 1.44 um
     - inversion, polarity fixes
   * - ``sg13g2_buf_1``
     - 1
     - 1.92 um
     - a delay or a repeated net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 1.92 um
     - any two-input function with the inverters
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 2.40 um
     - an enable or a qualified condition
   * - ``sg13g2_xor2_1``
     - 1
     - 3.84 um
     - a parity or CRC term, a compare bit
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80 um
     - a select or a hold path
   * - ``sg13g2_dfrbpq_1``
     - 2
     - 12.96 um
     - registers with the design's own reset

Each spare has an ``sg13g2_tielo`` of its own, on a net of its own, so an ECO
frees one spare's inputs without touching the others, and no tie net drives
more than three pins. Outputs stay open. A cluster takes 51.84 um of row for
the spares and 24.96 um for the ties, 290 um2 in all.

The tie cells, the tie nets and every combinational spare are
``dont_touch``. The spare flops are not, because the tree builder stops on a
``dont_touch`` flop (ODB-0370). Their clock pin is on the tie net, never on a
clock, so the tree builder never sees them. ``global_connect`` skips
``dont_touch`` cells (ODB-0383), so the script joins the supplies before it
sets the flag.

Count and pitch
~~~~~~~~~~~~~~~

The final database of run signoff-2 holds 14,485 standard cells without
fill (10,763 synthesized). One to two percent of that is 145 to 290 cells.

The core is cut into a grid of 4 x 3 tiles of 233.4 x 262.1 um. A tile is a
spare region when the rows cover at least a tenth of it, because west of the
middle band the only rows are the three channels between the banks, which
cover 14 to 20% of a tile there. All 12 tiles qualify. Each region gets one
cluster at the row point nearest its centre. The row and bank control gets
two more clusters, one at the mean place of the cells of
``u_scheduler.u_even`` and one at that of ``u_scheduler.u_odd``. That is
14 clusters and 182 spares (1.3% of the final cells, 1.7% of the
synthesized).

Spares are placed by the detailed placer like other cells, so they are legal
after every stage. The floorplan check cuts the same tiles
(``flow/spare_tiles.tcl``) and fails when a region holds no spare, when a
spare is unplaced or without its supplies, when an input is not tied or an
output is connected, or when a combinational spare lost ``dont_touch``.
``make crb_part-check-spares-bad`` removes every spare from a copy of the
placed database and must see that check fail on its regions.

Runs with spares
~~~~~~~~~~~~~~~~

Run spares-1 took the partition from placement to its final database with
the spares (``make crb_part-final``) and ran ``signoff run`` on it. Every
region kept its cluster through repair, the tree, detailed placement, the
ECO and fill, and the tree builder took only the design's 1,501 flops as
sinks (597, 484 and 420 on its three nets). Timing, placement, routing, LVS
and DRC passed, but sign-off failed, because each tie net had the name of
its tie cell. The written netlist then named a net and a cell alike:

.. code-block:: none

   ERROR: Cannot add cell `\spare_u_scheduler_u_even_0_tie' because a signal
   with the same name was already created
   fail slow_1p08V_125C: 164 of 14782 loaded nets have no or partial parasitics

Yosys stopped on it in equivalence, gate-level simulation, power and IR
drop, and the extraction lost 164 of the 182 tie nets. The tie nets are now
named ``spare_*_low``. Run spares-2 is the same flow after that fix.

.. list-table:: Spares per region, partition (runs spares-1 and spares-2)
   :header-rows: 1

   * - region
     - rows
     - spares
     - flops
   * - x0y0, x0y1, x0y2
     - 20%, 14%, 20%
     - 13 each
     - 2 each
   * - x1y0, x1y2 (with the ``u_scheduler`` clusters)
     - 23%
     - 26 each
     - 4 each
   * - x1y1
     - 24%
     - 13
     - 2
   * - x2y0, x2y1, x2y2
     - 47%, 100%, 47%
     - 13 each
     - 2 each
   * - x3y0, x3y1, x3y2
     - 76%, 100%, 76%
     - 13 each
     - 2 each
   * - total, 12 regions
     -
     - 182
     - 28

Run spares-2 gave the same placement and the same regions as spares-1. The
floorplan check, the check without spares, the scan shift of both levels
(the top from its database of signoff-2), the four-state reset check on the
netlists, the partition clock figures (skew 0.333 ns slow, 0.193 ns fast) and
flat timing (setup +0.457 ns, hold +0.024 ns) all passed on it.

.. list-table:: Partition before and after the spares
   :header-rows: 1

   * - figure
     - signoff-2, no spares
     - spares-2
   * - spare cells (ties not counted)
     - 0
     - 182
   * - utilization after placement
     - 45.0%
     - 45.9%
   * - utilization at the final stage
     - 53.2% (230,365 um2)
     - 54.3% (234,938 um2)
   * - setup slack, slow corner (signoff)
     - +0.701 ns
     - +0.681 ns
   * - hold slack, fast corner (signoff)
     - +0.022 ns
     - +0.021 ns
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)

The spares and their ties cover 4,064 um2, 0.94 points of the free core. The
final stage grew by 4,573 um2, so repair added about 500 um2 more than
without spares. ``CRB_PART_UTILIZATION`` stays 0.52. Without spares the final stage was
already 1.2 points over it. With them it is 2.3 points over, and 0.7 points
under the floorplan check's bar of 55%, which leaves little room for another
repair round.
