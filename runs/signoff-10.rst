Run signoff-10: release 1.3 from a clean build, with a repeatable ECO database
==============================================================================

Run signoff-10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``4314d36`` with an empty build folder, at 8 threads, as run signoff-9
(``runs/signoff-9.rst``) was for ``1fb4162``. Between the two, the ECO stage
takes the wires off the changed nets in the order of the nets' names instead
of their memory addresses (``flow/crb_top/eco_patch.tcl``), so that the ECO
database repeats byte for byte. In the clone there is no specification lock
to compare, so ``lock`` is N/A; ``signoff lock`` in the checkout gave ``LOCK
PASS``.

Databases
---------

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256
     - against
   * - partition final
     - ``f1ac50cfa78e72c9``
     - release 1.2 and signoff-9: equal
   * - top final (the base)
     - ``2407ab49fcdb6dc6``
     - release 1.2 and signoff-9: equal
   * - ECO (``build/crb_top/eco.odb``)
     - ``84994b3ca6c4de36``
     - two ECO stages of ``4314d36`` run one after the other on a copy of
       signoff-9's build: equal to both

Before ``4314d36``, two ECO stages on one build gave databases that differed
in 2.8 million bytes. With it, two stages on a copy of signoff-9's build and
this clean run gave the same bytes. The ECO's layout did not change:
``write_def`` of the new database equals that of signoff-9's, and the ECO
GDS keeps the dateless digest ``6b7cab29ff4ea793`` of runs eco-1 and
signoff-9. ``make eco-base-check``: ``MATCH`` on all four files.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run --record`` (signoff-10)
     - ``signoff run --release``, own output folder each (release-8)
   * - ``crb_part``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed, record included), 8 min
   * - ``crb_top`` (the base)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed, record included), 20 min
   * - ``crb_top_eco``
     - SIGNOFF PASS (30 passed; equivalence, RTL, frozen and goals
       included)
     - SIGNOFF PASS (31 passed, record included), 20 min

``make signoff`` ended with ````make signoff: PASS, both levels and the ECO signed off and every own
script passed`` after 2 h 1 min, the release runs beside its last scripts``. Every sign-off figure of the
three reports equals signoff-9's; only the RTL simulation times differ. So
the frozen figures (cells added, removed, moved and resized 0, nets rerouted
42), the spares used and left per region, the new paths' slacks, the mask
layers, the taps, flat timing, idle power and the strict antenna result of
``runs/signoff-9.rst`` hold for this run as well; every ``FIGURE`` line of the
project scripts, the new paths, the spare counts, the strict antenna items and
the layer comparison came out the same as in signoff-9 (a ``diff`` of the two
logs shows only the clone's path and a run time).

The ECO's hand-off manifests are ``runs/handoff-manifest-eco-3.txt``.
Against signoff-9's, every file is the same except the top's six SDC
files, which differ in their header line alone (the ECO database's hash),
and the GDS and SPEF files, whose dateless digests are the same.
``--record`` left ``runs/signoff.csv`` unchanged.
