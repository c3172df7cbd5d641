Run signoff-9: release 1.3 from a clean build
=============================================

Run signoff-9 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``1fb4162`` with an empty build folder, at 8 threads. It rebuilt both
levels from the committed files, ran the release 1.3 ECO stage on the rebuilt
top, the three sign-off runs (``crb_part``, ``crb_top``, ``crb_top_eco``) and
every project script. It ended with ``make signoff: PASS, both levels and the
ECO signed off and every own script passed`` after 1 h 59 min. Commits after
``1fb4162`` change documents, run records and the reason text of the
``tool:`` row only. In the clone there is no specification lock to compare,
so ``lock`` is N/A in these runs; ``signoff lock`` in the project's checkout
gave ``LOCK PASS``.

Base
----

- The partition's final database came out byte for byte equal to release
  1.2's (SHA-256 ``f1ac50cfa78e72c9``), and so did the top's
  (``2407ab49fcdb6dc6``): the hand-off SDC files, whose header records the
  database's hash, equal those of the release 1.2 manifest.
- ``make eco-base-check``: ``MATCH`` on the netlist and LEF of both levels.
- ``make handoff``: every file equals the release 1.2 manifest
  (``runs/handoff-manifest.txt``) except the GDS and SPEF files, whose write
  dates differ; that manifest has no dateless digests.

ECO stage
---------

The stage took 3 minutes: Metal2 and Metal3 first for the two listed nets,
then the other 32 in one round, 34 nets in all, no antenna fault
(``crb_top eco: 34 nets routed, no antenna fault``). The ECO's GDS has the
same dateless digest as run eco-1's (``6b7cab29ff4ea793``), and so have all
eight GDS and SPEF files of the ECO's hand-off
(``runs/handoff-manifest-eco-2.txt`` against
``runs/handoff-manifest-eco-1.txt``).

The ECO database itself is not byte-repeatable. A second ECO stage on a copy
of this run's build, at the same 8 threads, wrote an ODB that differs from
this run's in 2.8 million bytes, while ``write_def`` of the two gives the
same DEF and the two GDS files the same dateless digest. The top's hand-off
SDC files name the ECO database's hash in their header, so those six files
differ from run eco-1's in that line. Which part of the ODB changes (the
router's stored access points or guides are the likely place; they are not in
the DEF) was not traced.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run --record`` (signoff-9)
     - ``signoff run --release``, own output folder each (release-7)
   * - ``crb_part``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed, record included), 7 min
   * - ``crb_top`` (the base)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed, record included), 16 min
   * - ``crb_top_eco``
     - SIGNOFF PASS (30 passed; equivalence, RTL, frozen and goals
       included)
     - SIGNOFF PASS (31 passed, record included), 16 min

The release runs were started on the same databases while the last project
scripts of signoff-9 still ran. ``--record`` left ``runs/signoff.csv``
unchanged: every recorded figure came out the same.

Frozen figures of ``crb_top_eco``: cells added, removed, moved and resized
all 0 (7 of 7 goals), nets rerouted 42.

Spares used, 9 of the 91 in the top's four spare regions (``make eco-scripts``,
spare check):

.. list-table::
   :header-rows: 1

   * - region
     - used
     - left
   * - x0y5
     - 2 nor2, 1 mux2, 1 inv, 1 a21oi (``spare_x0y5_5``, ``_6``, ``_10``,
       ``_0``, ``_7``)
     - 8: 1 buf, 2 flops, 1 inv, 2 nand2, 1 o21ai, 1 xor2
   * - x1y5 (``u_regs`` cluster)
     - 1 nand2, 2 inv, 1 nor2 (``spare_u_regs_3``, ``_0``, ``_1``, ``_5``)
     - 35
   * - x2y5, x3y5
     - none
     - 26 and 13

New paths on the ECO's sign-off parasitics (``make eco-paths``), worst slack
in ns, the same as run eco-1 to the picosecond:

.. list-table::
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

Setup in shift mode is +25.913 ns or more. ``make eco-layers``: 9 of 34
layers differ from the base, Metal1 to Metal5 and Via1 to Via4.

Project scripts on the ECO database (``make eco-scripts``): spare check and
its bad cases, scan shift (partition 2 chains and 1,501 flops, top 8 chains
and 7,454 flops, broken chain caught), four-state reset check (25 signals),
clocks (taps 2.266, 2.272, 2.230, 2.222 ns at slow, spread 0.050; 0.945,
0.944, 0.932, 0.931 ns at fast, spread 0.013), flat timing (setup +0.019 ns,
hold +0.004 ns), idle power 10.9% (13.87 of 127.09 mW) and the views check
all passed. The ECO's hand-off passed ``make eco-handoff-sdc-check``.

Strict antenna check (``make antenna-strict``) passed on the three GDS files.
Each has one gate at a cumulative metal ratio of 200.4 (two shapes at
(360.975, 118.465) and (360.975, 120.490) of cell ``crb_part``), inside the
partition; none is over 220, and no top or ECO wire reaches 200. The
response proof and its bad case, and every other bad case of
``SIGNOFF_CHECKS``, behaved as required.

Against release 1.2 and run eco-1
---------------------------------

Every figure of the README's table came out equal to release 1.2's (run
signoff-7) and to run eco-1's, except those listed; none changed by more
than 2% or 20 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-7)
     - release 1.3 (signoff-9)
   * - top setup, slow, worst of both modes
     - +0.054 ns
     - +0.054 ns (base and ECO)
   * - top hold, fast, functional and shift
     - +0.024, +0.020 ns
     - +0.024, +0.020 ns (base and ECO)
   * - top wire length
     - 1,207,405 um
     - 1,209,950 um on the ECO (+0.2%, as in eco-1)
   * - cells synthesized (files.synth)
     - 4,338
     - 4,313 for the ECO's patched RTL (not the layout)
   * - idle power
     - 13.87 of 127.09 mW
     - 13.870 of 127.095 mW on the ECO, 10.9%
   * - top DRC run time
     - 1,576 s
     - 871 s (base) and 840 s (ECO); a faster machine
   * - whole run
     - 1 h 51 min (release 1.2 only)
     - 1 h 59 min, with the ECO and its checks

Not checked or open
-------------------

- The ECO database is not byte-repeatable (above); its layout, netlist and
  parasitics are. The cause was a Tcl list of database handles sorted as
  text, that is by memory address, which set the order in which the stage
  took the changed nets' wires off. Commit ``4314d36`` orders them by name;
  run signoff-10 (``runs/signoff-10.rst``) shows the database repeating.
- The items listed as still open in the README's Release 1.3 section stand.
