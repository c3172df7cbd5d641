cts-1: clock tree and repair against the built tree
===================================================

The stock repair after the tree was switched off (``SKIP_CTS_REPAIR_TIMING =
1``). ``flow/crb_part/post_cts.tcl`` sets ``::clock_tree_built``, reads the
functional constraints again, so that the port delays count from the mean
arrival of the built tree, and then repairs setup and hold::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 425 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 544 hold buffers.

The written constraints carry a ``-reference_pin`` on every port delay (536
lines).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
     - cells
     - cell area
   * - place-3
     - +0.301 ns
     - -0.504 ns
     - -0.217 ns
     - 12,856
     - 171,114 um2
   * - cts-1
     - +0.294 ns
     - +0.054 ns
     - +0.048 ns
     - 13,939
     - 200,019 um2

Figures are from placement parasitics, so they are estimates until the routed
database is extracted. The clock gate enables lose most of the insertion
delay, as planned: the datapath enable register is clocked at 2.02 ns and its
gate at 0.83 ns, which shows as 1.39 ns of setup skew on that path.
