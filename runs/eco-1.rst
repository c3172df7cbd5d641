Run eco-1: the release 1.3 metal ECO on the release 1.2 base
=============================================================

Run eco-1 is the development build of the release 1.3 ECO, made on the
release 1.2 databases of both levels in the working build, which ``make
eco-base-check`` found equal to the release 1.2 hand-off (netlists and
abstracts of both levels, ``MATCH`` on all four). The ECO stage is that of
commit ``f2a2912``. The partition was signed off again on the same database.
It is not a clean build of the whole block from an empty folder; that is run
signoff-8 (see the README).

Change and patch
----------------

The patched RTL (``eco/crb_top_regs.patch``) answers an unmapped AXI4-Lite
access with SLVERR and reads ``ID`` as 0x43524202. The gate patch
(``eco/crb_top_patch.txt``) uses 9 spares and moves four pins. The
equivalence and RTL checks of ``signoff/crb_top_eco.toml`` passed on the
patched netlist before any routing (6 of 6 items each, in seconds), and again
on the routed database.

The patched bench adds the run ``unmapped``. On the release 1.2 RTL it failed
with 999 errors, in all eight of its parts (each first error an OKAY where
SLVERR is due, or ``ID`` 0x43524201), and the run ``reset`` failed its
address checks (17 errors). On the patched RTL all 12 runs pass.

Routing
-------

The router in place stopped on pins without access point (DRT-1231) in every
attempt: the plain incremental route, neighbours within 2 um taken off, pin
access computed afresh or not at all, the nets of every changed cell taken
off, and the fill taken out. Its first passes also carried 717 violations
that it never cleared, most of them between the rerouted long nets and the
base's wires. ``flow/crb_top/eco_route.py`` now holds every other wire as a
special wire and routes the changed nets alone. Three rounds of sign-off
routing checks on the way showed what the held wires hid from the router:

.. list-table::
   :header-rows: 1

   * - routed database
     - sign-off routing check
     - fix
   * - first
     - 5 Metal2 spacings between vias on one cell, 1 Metal3 short at a held
       via's pad
     - via pads held as rectangles, the five neighbours listed
   * - second
     - 2 Metal2 spacings at held segment ends
     - held segments keep half their width beyond each end, two more
       neighbours listed
   * - third
     - pass, but the goals failed on 9 cells removed: the used spares' tie
       cells had lost their output nets and left the written netlist
     - such nets keep their driver and lose only their wire; the three
       neighbours that the router released are listed
   * - fourth (final)
     - pass
     -

Two long nets to spare inputs (``_0634_``, ``_2810_``) gave antenna ratios of
421 and 211 on Metal3 (limit 200) when routed on every layer, and layer jumps
did not mend them. They are routed first on Metal2 and Metal3 alone.

The final stage routed 34 nets in one round (21 changed, 13 listed
neighbours), and left 10 nets with their driver alone and no wire (the 9
used spares' ties and ``hold3808``'s output).

Results
-------

``signoff run signoff/crb_top_eco.toml --record`` on the final ECO database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 77 s
   PASS  frozen       7 of 7 items passed, 82 s
   PASS  routing ...
   PASS  drc          3 of 3 items passed, 1374 s
   PASS  lvs          10 of 10 items passed, 462 s
   PASS  rtl          6 of 6 items passed, 488 s
   PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
           note: nets_rerouted = 42, with no bound
   SIGNOFF PASS crb_top_eco: 31 passed; not applicable: rebuilt, faults, record

The partition's own run on the same database gave SIGNOFF PASS (30 passed),
which the ECO's levels check read. ``signoff run --release`` on the same
databases, each configuration in an output folder of its own (run release-6),
gave SIGNOFF PASS for ``crb_part`` (30 passed), ``crb_top``, the unchanged
base (31 passed), and ``crb_top_eco`` (32 passed).

New paths (``make eco-paths``), worst slack in ns:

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

Setup in shift mode is +25.913 ns or more. ``make eco-layers`` finds Metal1
to Metal5 and Via1 to Via4 changed and every other layer of the 34 the same.
``make eco-spares-bad`` refused the ECO's own database (``spare spare_x0y5_5
is in use: its input A is on net2871``) and a patch copy with a wrong master.

Every project script passed on the ECO database (``make eco-scripts``):
spare check and its bad cases, scan shift (8 chains, 7,454 flops, broken
chain caught), four-state reset check, clocks, flat timing in both modes,
idle power and the views check. Idle power is 10.9% of full load (13.87 of
127.09 mW), as in release 1.2.

Against release 1.2
-------------------

Every figure of the README's table, release 1.2 (run signoff-7) against the
ECO (run eco-1). No figure changed by more than 2% or 20 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 (eco-1)
   * - top setup, slow, worst of both modes
     - +0.054 ns (scan hop into ``u_part2``)
     - +0.054 ns, the same path
   * - top hold, fast, worst of both modes
     - +0.020 ns
     - +0.020 ns
   * - top power, workload, typical
     - 26.24 mW
     - 26.24 mW
   * - top IR drop, VDD
     - 0.110%
     - 0.110%
   * - top wire length
     - 1,207,410 um
     - 1,209,950 um (+0.2%, the two nets on Metal2 and Metal3 and the
       detours at the spares)
   * - top cell area
     - 169,091 um2
     - 1.6909e+05 um2 as the report rounds it (the same cells)
   * - cells synthesized (files.synth)
     - 4,338
     - 4,313 (the patched RTL's own synthesis, not the layout)
   * - tap arrivals, slow and fast
     - 2.222 to 2.272 ns, 0.931 to 0.945 ns
     - the same, no clock net was touched
   * - core insertion, skew, worst clock transition
     - 4.082 ns, 0.466 ns, 0.250 ns at slow
     - the same
   * - flat timing, setup and hold
     - +0.019 ns, +0.004 ns
     - +0.019 ns, +0.004 ns
   * - idle power
     - 10.9% (13.87 of 127.09 mW)
     - 10.9% (13.87 of 127.09 mW)
   * - top DRC run time
     - 1,576 s
     - 1,374 s (a busier machine in signoff-7)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (680 lines, 243 branches)
   * - mutants, all and control
     - 100%, 85%
     - 100%, 85%

Not checked or open
-------------------

- This is a development build. The clean run signoff-8 (a fresh clone of
  ``f2a2912``) rebuilt the partition's final database byte for byte equal to
  release 1.2's and was then stopped before the top, because it could not
  end in the time left.
- ``.ci/run`` with an empty HOME passed in a fresh clone of ``f2a2912``
  (about 32 minutes at 4 cores, on a machine busy with the runs above).
- ``make eco-handoff`` built the ECO's hand-off and ``make
  eco-handoff-sdc-check`` passed on it (``runs/handoff-manifest-eco-1.txt``).
- The 13 neighbours in ``eco/crb_top_neighbours.txt`` are there because the
  held wires hide some geometry from the router's pin access. A new patch can
  need more, which the sign-off routing check shows.
- The candidate timing was up to 0.25 ns optimistic against the routed
  patch (bit 0 estimated +0.375 ns, routed +0.130 ns).
