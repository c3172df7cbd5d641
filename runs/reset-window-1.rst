reset-window-1: window handshakes at the entry of a core reset
==============================================================

Release 1.5 moves the core reset to the fifth rising ``clk_core`` edge after
``rst_core_n`` falls or rises, for the top and all four partitions alike, and
the register file closes the coefficient and BIST windows from the
synchronizer's second stage. The last window handshake then comes on the
fourth edge after the fall at the latest, one edge before the core logic
enters reset. In release 1.4 such a handshake could come one or two core
cycles after the entry edge, which broke the rule that no port accepts a
transfer while the logic behind it is in reset.

Cause
-----

The bench still counted a core reset from the second edge, and allowed the
partitions three more cycles for their own synchronizers. On the release 1.5
RTL it therefore found the outputs still running three cycles after the fall.
We saw this with the bench of ``main`` (with the release 1.5 ``ID``) built by
Verilator with signoff's options, in the run ``+test=reset +seed=1``::

   ERROR at cycle 11930: pixel outputs not 0 during a core reset
   ERROR at cycle 19618: pixel outputs not 0 during a core reset
   4 errors
   BENCH FAIL pixel outputs not 0 during a core reset

``+test=unmapped +seed=7`` failed the same way with 4 errors, and the other
ten runs passed.

The bench had no test of a window access at the entry of a core reset, and its
accept check left ``BIST_FAIL`` out of the BIST window.

Fix
---

The bench now takes the figures of the specification (section "Resets").

.. list-table::
   :header-rows: 1

   * - check
     - before
     - now
   * - outputs against the model
     - until the fall
     - until the edge before the entry edge
   * - pixel outputs 0
     - from the third edge after the fall
     - from the entry edge (fifth) to the leaving edge
   * - column outputs 0
     - from the sixth edge after the fall
     - from the entry edge, every partition
   * - ``dither_sign`` 1111
     - from the sixth edge
     - from the fourth edge after the entry edge
   * - window handshake forbidden
     - write or read accept from the second edge after the fall to the second
       after the rise, ``BIST_FAIL`` not included
     - each of the aw, w and ar channels, from the fifth edge after the fall to
       the fifth after the rise, ``BIST_FAIL`` included
   * - ``row_sync`` taken by the model again
     - from one driven 3 cycles after the rise
     - from one sampled 4 edges after the leaving edge

The ``reset`` run also sends a ``row_sync`` at each edge from one before the
leaving edge to five after it. Only the last two may change ``ROW`` and the
pins. The new test ``resetentry`` (*Testbench*, section Reset
entry) presents a ``COEF_LO``, ``COEF_HI``, ``BIST_CTRL`` or ``BIST_FAIL``
read, write or both while ``rst_core_n`` falls, with the fall in each of ten
cycles around the access and at four points of each cycle, in 480 resets of
the minimum length. It shares the run ``+test=reset,resetentry +seed=1`` of
``designs/crb_top.json``.

Runs
----

Release 1.4 RTL (commit ``3d4adc8``, a clone of ``main`` whose HEAD adds a
documentation commit) with the new bench copied in. Its
``designs/crb_top.json`` keeps the release 1.4 file list and takes only the
new plusargs entry. A second clone lists only ``+test=resetentry +seed=1``::

   git clone -q /work/main /var/cache/freeland-crb/helper-bench/old
   signoff run signoff/crb_top.toml --only lock,design,bench --out /var/cache/freeland-crb/helper-bench/old-out
   signoff run signoff/crb_top.toml --only lock,design,bench --out /var/cache/freeland-crb/helper-bench/old-iso-out

Release 1.5 RTL, a clone with the working tree's ``rtl/``, ``designs/``,
``constraints/``, ``signoff/``, ``proofs/`` and ``doc/spec.rst`` and the new
bench, and a clone of it with only ``+test=resetentry +seed=1``::

   signoff run signoff/crb_top.toml --only lock,design,bench --out /var/cache/freeland-crb/helper-bench/new-out
   signoff run signoff/crb_part.toml --only lock,design,bench --out /var/cache/freeland-crb/helper-bench/new-part-out
   signoff run signoff/crb_top.toml --only lock,design,bench --out /var/cache/freeland-crb/helper-bench/new-iso-out

``lock`` is N/A in every clone, which has no specification lock beside it.

Results
-------

On the release 1.4 RTL, ``resetentry`` alone::

   ERROR at cycle 2188: COEF_LO read presented at edge 2173, fall in cycle 2174 at 0.10 of the cycle, read: answered SLVERR at edge 2179, no later than the edge 2179 at which the core logic enters reset
   ERROR at cycle 2254: COEF_LO read presented at edge 2239, fall in cycle 2240 at 0.40 of the cycle, read: answered SLVERR at edge 2245, no later than the edge 2245 at which the core logic enters reset
   reset entry: 128 window accesses accepted before the fall, 256 between the fall and the entry edge (96 answered SLVERR), 256 held over the reset and accepted 1 to 2 edges after the leaving edge, 0 accepted in reset
   32 errors

On the release 1.5 RTL, in ``+test=reset,resetentry +seed=1``::

   reset entry: 128 window accesses accepted before the fall, 256 between the fall and the entry edge (96 answered SLVERR), 256 held over the reset and accepted 4 to 5 edges after the leaving edge, 0 accepted in reset
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL (commit ``3d4adc8``)
     - release 1.5 RTL
   * - ``+test=resetentry +seed=1`` alone
     - fails, 32 errors
     - passes
   * - ``+test=reset,resetentry +seed=1``
     - fails, 142 errors, the first ``after power-up ID reads 0x43524203,
       expected 0x43524204``
     - passes
   * - ``+test=unmapped +seed=7``
     - fails, 26 errors, the first ``ID after power-up reads 0x43524203,
       expected 0x43524204``
     - passes
   * - the other ten runs
     - pass
     - pass
   * - ``crb_top`` verdict
     - SIGNOFF FAIL, bench 15 of 17 items
     - SIGNOFF PARTIAL, design 14 of 14 and bench 17 of 17 items passed
   * - ``crb_part`` verdict (its eleven runs)
     - not run
     - SIGNOFF PARTIAL, design 14 of 14 and bench 14 of 14 items passed

The twelve runs of the top took 7.8 s of simulation together on the release
1.5 RTL (``rtl_simulation_s``), the shared run 0.5 s.

The 32 errors on the release 1.4 RTL are ``COEF_LO`` reads and ``COEF_HI``
writes, the accesses that reach the SRAM, with the port falling in the first or
the third cycle after the edge at which the access was first seen, at every
point of the cycle. Release
1.4 enters reset on the second edge, so the reset met them in the core domain
and they were answered SLVERR on the fifth edge, where release 1.5 requires
their own response. Of the 142 errors of the shared run, 32 are these, 10 come
from ``ID``, 23 from the three core resets in mid-row, and 77 from the
``row_sync`` sweep. In mid-row the partitions stopped requesting pairs, pixel
words went missing and ``dither_sign`` turned to 1111 before the entry edge.
In the sweep a ``row_sync`` 1, 2 and 3 edges after the leaving edge was taken
(``ROW`` reads 1, expected 0), and the pins then showed 0000 for 74 cycles.
The 26 errors of ``unmapped`` are 13 from ``ID`` and 13 from its two core
resets in mid-row.

Not shown
---------

The handshake check did not fire on the release 1.4 RTL. With ``+verbose``,
192 of its window handshakes came on the second to the fourth edge after the
fall, at or after its own entry edge but before the fifth, which is where the
bench, following the specification, puts the entry. The test fails there
through the response check instead. To see the handshake check itself fail,
we ran ``resetentry`` alone, with Verilator and
signoff's build options, on a copy of the release 1.5 RTL outside the
repository whose register file closes the windows on ``core_active`` alone, as
release 1.4 did::

   ERROR at cycle 416: read of 0x4690: address handshake at edge 417, core logic in reset from edge 415 (fall in cycle 410)
   reset entry: 128 window accesses accepted before the fall, 256 between the fall and the entry edge (96 answered SLVERR), 64 held over the reset and accepted 5 to 5 edges after the leaving edge, 192 accepted in reset
   194 errors

The 192 handshakes in reset came on the entry edge and the two after it, 96
reads and 96 writes. The other two errors are the run's own count of them and
its finding that no access was held over a reset entering on an odd edge.

No RTL at hand enters reset later than the specification, so the checks of
the pixel and column outputs and of ``dither_sign`` from the entry edge on were
not seen to fail.

On the release 1.5 RTL the four points of the cycle at which the port falls
gave the same handshake and response edges in every case (``+verbose``),
because the simulation has no delays. They would matter only to a simulation
with delays, which we did not run. Coverage, mutants and gate-level simulation
were not run, so the mutant figures in the testbench notes are from earlier
runs.

``designs/crb_part.json`` still names ``+test=reset +seed=1`` without
``resetentry``. The release 1.4 runs use the bench's release 1.5 ``ID``, which
accounts for the ``ID`` errors there.
