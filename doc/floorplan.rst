Partition floorplan
===================

The partition ``crb_part`` is a block of 1104.00 x 888.30 um with a core of
1084.80 x 873.18 um (9.60 um margin east and west, 7.56 um north and south).
It holds the two coefficient banks on the west part of its north and south
edges, the two history banks at the east end of the middle band, and the
logic around them. Column data enters on the south edge and pixels leave on the
north edge, both in the east part, so the datapath runs north through the
middle band and fetches its coefficients from the banks above and below it.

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
TopMetal1 pitch of 75.6 um (20 rows) and take 15 pitches:

- step 15 x 75.6 = 1134.0 um, width 1134.0 - 30 = 1104.0 um (2300 sites);
- block width 4 x 1104 + 3 x 30 = 4506 um.

Height
~~~~~~

``flow/crb_part/outline.tcl`` derives the height from the synthesized netlist
before the floorplan is initialized:

- logic area is every standard cell except the ABC buffers, which the flow
  removes in the same stage;
- scan growth is the area difference between each flop and its scan twin;
- tree and repair growth is a factor of 1.18 on top of both;
- the core not covered by macros is that final area over 0.52.

The core height is rounded up to whole rows (3.78 um). It can never be less
than the column of macros at the east end, where the history banks overlap the
coefficient banks in x by 120 um. That column holds two coefficient banks, two
history banks, four halos of 30 um, the 120 um history channel and two bank
channels of 60 um (below).

.. list-table:: Height derivation (run synth-2)
   :header-rows: 1

   * - item
     - value
   * - logic area without ABC buffers
     - 150,922 um2
   * - scan growth (1,501 flops)
     - 21,787 um2
   * - final standard-cell area, x 1.18
     - 203,797 um2
   * - macro area
     - 301,402 um2
   * - core height for 52%
     - 642.60 um
   * - macro column
     - 871.50 um
   * - core height used
     - 873.18 um (231 rows)

The macro column binds, not the utilization. The logic is about half of the
plan's estimate (380,000 um2 of cells at 52%), so the partition is
macro-bound and below the utilization target. At this height the projected
final utilization is 203,797 / 645,823 = 31.6%. With the plan's 20 um buffer
strip and 170 um top strip the block is about 4506 x 1078 um (4.2:1).

Bank channels
~~~~~~~~~~~~~

The north interface logic sits in the north-east corner, which the even
coefficient bank closes to the west and the even history bank to the south.
With halos alone (60 um between the two banks) global routing failed with
2,330 overflows, almost all over the two banks (run route-1). We therefore keep
a routing channel of 60 um between the halos of each coefficient bank and its
history bank, north and south, so 120 um between their edges. Global routing
then had no overflow (run route-2).

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area (no fill, no decap) over the core area
not covered by macros. ``scripts/floorplan_check.tcl`` reports it and fails
above 55%, which allows three points over the target for rounding. It also
prints the figure with macros counted, which is what sign-off reports as
``utilisation_pct``.

.. list-table:: Utilization by stage
   :header-rows: 1

   * - run
     - stage
     - cell area
     - utilization
     - with macros
   * - place-4
     - placement
     - 170,766 um2
     - 26.4%
     - 49.8%
   * - cts-2
     - clock tree, hold repair
     - 203,853 um2
     - 31.6%
     - 53.3%

Scan replacement is still to come and adds about 21,800 um2 (4.2 points).

Options for the height, none of them taken yet:

- accept the macro-bound partition (about 35% at the final stage);
- a step of 13 pitches (width 952.8 um) removes 151 um of width and brings the
  final figure to about 41%, but leaves only 114 um of each edge for the north
  interface and the column bus, which is already the most crowded region;
- a larger ``CAL_WEIGHTS`` adds logic, which is a sizing decision of the RTL.

Macros
------

Every signal pin of both SRAMs lies on the bottom edge of its LEF view, on
Metal2. R0 therefore faces the pins south and MX faces them north. The
supplies ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are upright Metal4 pins over the
whole macro, with ``VDD!`` in the periphery rows (bottom 38.8 um of the 1P bank
in R0) and ``VDDARRAY!`` over the array.

.. list-table:: Macro places (run place-4)
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - pins face
   * - ``u_even_coefficients.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - R0
     - 9.60, 761.96
     - south
   * - ``u_odd_coefficients.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX
     - 9.60, 7.56
     - north
   * - ``u_even_history.u_macro``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - R0
     - 674.45, 504.15
     - south
   * - ``u_odd_history.u_macro``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - MX
     - 674.45, 247.18
     - north

- The coefficient banks sit flush with the core's west edge and its north or
  south edge. Their 64 output bits are spread over 780 um of pin edge, so the
  output registers line the banks and the datapath gathers the words in the
  middle band.
- The history banks sit flush with the core's east edge, centred on the middle
  of the core, with a 120 um channel between their pin edges and the bank
  channels above and below. The channel
  holds 60 um of rows for the calibration logic between the two 30 um halos.
- Each macro has a halo of 30 um on every side. The rows under the macros and
  their halos are removed (``cut_rows``), so no cell can land there.
- The macros are placed by ``flow/crb_part/macros.tcl``, which finds each bank
  by its master and an ``even`` or ``odd`` in its instance name and stops if
  it does not find exactly one.

Pins
----

All signal pins lie in the east part of the north and south edges, from
x = 829.08 um (east edge of the coefficient banks, plus halo, plus 5 um) to
x = 1099.00 um, a span of 270 um. ``flow/crb_part/pins.tcl`` finds the ports by
name pattern and gives each interface a slice of the span in proportion to its
pin count. Pins go on Metal2 (vertical) as the platform sets them.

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
  x = 61.0 + 75.6 k um (VDD) in partition coordinates. With the 1134 um step
  the pattern continues unbroken from one partition to the next, so the top's
  straps of the same pitch and offset cover every partition strap.
- The cell rails join TopMetal1 through via stacks. The Metal5 straps join the
  SRAMs' Metal4 pins and the TopMetal1 straps. At 20 um pitch each net crosses
  the 38.8 um periphery rows and the array rows of every macro at least once.
- The partition leaves TopMetal2 to the top, which connects from there.
- ``check_power_grid`` found every shape of VDD and VSS connected on the
  placed database (run place-4).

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

.. list-table:: North budget, measured after the clock tree (run cts-2, slow corner)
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
both modes. The raw reset ``rst_n`` has no budget in the functional mode; it
reaches only the synchronizer's first stage and is bounded there by a 2.0 ns
``set_max_delay`` with no hold check. In shift mode it drives the registers
through the bypass and has an input delay of 10 ns against ``clk_scan``.

Open points
-----------

- The outline is macro-bound and the final utilization will be about 35%
  against the 52% target (above).
- Scan replacement and stitching are not in the flow yet. They belong in
  ``POST_FLOORPLAN_TCL`` (ahead of the grid) and
  ``POST_GLOBAL_PLACE_SKIP_IO_TCL``, with ``GPL_TIMING_DRIVEN = 0``, which
  will cost the timing-driven placement that run place-2 needed.
- The flow reads only the functional constraints, so the scan enable is held
  at 0 during repair and shift paths get no hold repair.
