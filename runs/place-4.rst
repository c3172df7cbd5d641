place-4 and cts-2: outline with bank channels
=============================================

Same RTL as synth-2. The outline script now adds two 60 um bank channels to
the macro column::

  crb_part outline: area gives 642.60 um, macro stack needs 871.50 um
  crb_part outline: die 1104.00 x 888.30 um, core 1084.80 x 873.18 um

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
     - cells
     - utilization
   * - place-4
     - +1.288 ns
     - -0.545 ns
     - -0.229 ns
     - 12,795
     - 26.4%
   * - cts-2
     - +0.768 ns
     - +0.066 ns
     - +0.049 ns
     - 14,027
     - 31.6%

The placement figures use ideal clocks, so hold is left to the repair after the
tree (394 endpoints, 600 hold buffers). ``check_power_grid`` finds every shape
of VDD and VSS connected on the placed database, and the floorplan check
passes on both databases. ``signoff run --early`` on this placed database
passes lock, sdc, constrained and exceptions (4,509 timed endpoints)::

  PASS  exceptions   3 of 3 items passed, 9 s
  PASS  constrained  19 of 19 items passed, 9 s
  PASS  sdc          20 of 20 items passed, 10 s

The worst setup path after the tree is still the gain multiply of a lane (pair
cycle 4). The clock gate enable path shows 1.35 ns of setup skew (enable
register at 2.01 ns, gate at 0.85 ns), as the plan expects.

The floorplan check was also run on a copy of this database in which
``tests/cases/floorplan_bad.tcl`` mirrors the even coefficient bank, moves one
cell next to it and puts ``pix_data[0]`` on the south edge. It fails as it
should::

  FAIL u_even_coefficients.u_macro MX at (9.60, 643.18), pins north: pins must face south
  FAIL 2746 cells inside the 30 um halo of u_even_coefficients.u_macro
  FAIL 1 pin shapes off their edge
  FLOORPLAN CHECK FAIL (5)
