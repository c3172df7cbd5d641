Run signoff-16: release 1.4 signed off from a clean build
=========================================================

Run signoff-16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``a684505`` with an empty build folder, at 8 threads, which took 1 h 19 min.
Against release 1.3 the top's RTL records the dither sign as the pins show it
and reads ``ID`` 0x43524203, the repairs of both levels see the clear arcs,
partition registers far from their clock driver get a buffer, the partition's
routing in place is followed by an antenna repair, the top's ``row_sync`` and
``row_first`` registers get a delay cell where their shift-mode hold is thin,
and the functional constraints take the lock-up latches' paths within
``clk_core`` as false (``runs/reset-timing-1.rst``, ``runs/signoff-11.rst``
and ``runs/signoff-13.rst``). In the clone there is no specification lock to
compare, so ``lock`` is N/A; ``signoff lock`` in the checkout gave ``LOCK
PASS``.

Databases
---------

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256
     - against
   * - partition final
     - ``8552fae56f4f6905``
     - runs signoff-12 and signoff-13 and trial E: equal
   * - top final
     - ``a2c3ea1c2d13a6dc``
     - run signoff-13: equal

The constraints' change after run signoff-13 applies only outside the flow,
so the flow built the same databases.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run --record`` (signoff-16)
     - ``signoff run --release``, own output folder each (release-9)
   * - ``crb_part``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed, record included)
   * - ``crb_top``
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed, record included)

``make signoff`` ended with ``make signoff: PASS, both levels signed off and every
own script passed``. Every project script passed on the same databases, the
new flat timing of the reset assertion paths, of the lock-up latches and of
the clock offset with its bad cases included, and the hand-off SDC check
agreed with the sign-off runs in all 84 rows to better than 0.1 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-10)
     - release 1.4 (signoff-16)
   * - partition setup at slow, hold at fast
     - +0.738, +0.021 ns
     - +0.454, +0.021 ns (setup now at ``scan_in[0]``)
   * - top setup at slow (func), hold at fast (func, shift)
     - +0.054, +0.024 and +0.020 ns
     - +0.055, +0.071 and +0.046 ns
   * - top cells synthesized
     - 4,338 (4,313 for the ECO's RTL)
     - 4,320
   * - partition cell area, utilization at the final stage
     - 235,948 um2, 54.5%
     - 236,268 um2, 54.6%
   * - IR drop, partition and top
     - 0.032% and 0.110%
     - 0.032% and 0.125%
   * - insertion delay, slow and fast
     - 4.082 and 1.788 ns
     - 4.061 and 1.773 ns
   * - block-wide skew, slow
     - 0.466 ns
     - 0.434 ns
   * - tap arrivals at slow, spread
     - 2.222 to 2.272 ns, 0.050 ns
     - 2.234 to 2.268 ns, 0.034 ns
   * - tap arrivals at fast, spread
     - 0.931 to 0.945 ns, 0.013 ns
     - 0.930 to 0.944 ns, 0.014 ns
   * - idle power
     - 10.9% (13.87 of 127.09 mW)
     - 10.9% (13.93 of 127.34 mW)
   * - flat timing, setup and hold
     - +0.019, +0.004 ns (own extraction)
     - +0.055, +0.021 ns (sign-off parasitics)
   * - reset assertion, flat, setup and hold
     - not timed
     - +0.213, +0.438 ns (top); +0.026, +0.459 ns (partition)
   * - ``clk_cfg`` offset tolerated, late and early
     - not measured
     - 0.071 and 0.149 ns
   * - strict antenna
     - one gate at 200.4
     - three partition gates at 202.2 to 213.6, none over 220

The top's setup margin is unchanged in size but moved from the functional
scan hop, now taken as false, to the AXI4-Lite input ``s_axi_araddr[15]``
into ``u_regs.request_column[4]``. The partition's setup margin fell from
+0.738 to +0.454 ns, and its worst path is now the scan input into the first
flop of its chain; the cause was not traced. The block-wide skew fell from
0.466 to 0.434 ns at slow.
The top's IR drop rose from 0.110% to 0.125% with the new placement (worst at
the tap 3 branch buffers); its cause was not traced further.

``--record`` renewed ``runs/signoff.csv`` with this run's figures.
