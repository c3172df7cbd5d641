reset-timing-1: reset assertion timed through the clear pins
============================================================

Every reset is synchronized on assertion, and the synchronizer's second
stage drives the clear pins (``RESET_B``) of the registers that it resets.
OpenSTA times no path through a clear pin while
``sta_preset_clear_arcs_enabled`` is 0, its default, and neither the flow nor
signoff set it, so the paths from a synchronizer through the registers that
it clears were never sized or checked. Recovery and removal end at the clear
pin and do not cover them.

Before
------

Flat timing with the arcs enabled (``make measure-flat`` and
``measure-flat-part`` as of commit ``e65c062``), on the databases of commit
``65e1a5a``, which are release 1.3's partition and the new top, with the
sign-off parasitics of both levels:

::

   FAIL reset_setup_wns_func_slow_ns -1.910 at u_regs.s_axi_rdata[16]$_DFFE_PN0P_/D
        (setup, clk_core to clk_cfg, from u_core_reset_sync.second_stage$_DFF_P_/Q)
   FAIL reset_setup_wns_func_slow_ns -1.152 at u_scheduler.u_odd.macro_address[0]$_DFF_P_/D
        (partition alone, from u_reset_sync.second_stage$_DFF_P_/Q)

Each synchronizer reaches its clear pins through the test-mode bypass
multiplexer and four or five ``buf_1`` and ``buf_2`` stages, 2.7 to 3.0 ns
after its clock pin at slow, which leaves too little of the 7.142 ns cycle for
the logic behind the cleared registers. At slow, 107 register data pins, 114
outputs and 8 SRAM inputs of the top failed, and at the partition alone 9
register data pins, 36 outputs and 3 SRAM inputs (``A_DIN`` of the odd
coefficient bank). Typical and fast passed, and hold passed everywhere.

Fix
---

The repairs after the tree and after global routing at both levels now run
with the arcs enabled (``flow/rc_corners.tcl``). In the partition the repair
after the tree started from 1,583 violating endpoints and ended at +0.015 ns
after 74 upsized cells and 6 buffers; at the top from 510 endpoints, with 128
upsized cells and 46 buffers. A build of both levels with that alone (trial
B, outside the repository) passed the reset assertion paths everywhere in
flat timing, the worst at slow being +0.203 ns (a register data pin in
``u_part1``), except the eight ``scan_out`` outputs in func mode (-1.145 ns),
which only the shift mode reads. Flat timing now sets those apart with that
reason.

.. list-table:: Reset assertion at slow, func mode, worst setup slack in ns
   :header-rows: 1

   * - endpoints
     - before (``65e1a5a``)
     - trial B
   * - register data pins
     - -1.910
     - +0.203
   * - outputs other than ``scan_out``
     - -1.872
     - +0.227
   * - SRAM inputs
     - -0.345
     - +0.563
   * - clock-gate enables
     - +1.348
     - +1.330

Side effects
------------

Trial B moved three marginal items over their bars, each fixed in the flow:

- The partition register ``odd_coefficient[15]``, which the tree builder
  hangs 266 um from its branch buffer, read a 186 ps clock edge at typical
  against 150 ps (113 ps before). Registers more than 150 um from their clock
  driver now get a buffer beside them (``flow/clock_far_sinks.tcl``).
- The top's input hold of ``row_sync`` in shift mode at fast read -6 ps at
  sign-off, from about +0.1 ns on estimated wires after the shift-mode hold
  repair. A margin of 0.15 ns for the whole shift-mode repair (trial D, on the
  partition of run signoff-11) mended it but took the functional scan hop
  from ``scan_lockup_4_0`` to ``u_part2/scan_in[0]`` to -0.012 ns of setup at
  slow, through the hold buffers that it added on scan paths. The repair keeps
  0.1 ns, and a delay cell goes ahead of each register of ``row_sync`` and
  ``row_first`` whose estimated shift-mode hold is under 0.15 ns
  (``flow/scan/shift_hold.tcl``); on trial B's tree that is ``row_sync_q``
  alone, at +0.131 ns.
- With the far-sink buffers, the clean run signoff-11 left one partition net
  (``odd_coefficient[19]``) at a Metal3 antenna ratio of 217 after the
  partition's routing in place, which no antenna check followed. The ECO stage
  now repairs antennas and routes again until ``check_antennas`` is clean
  (one round in runs signoff-12, signoff-13 and signoff-16).

.. list-table:: Trial builds, outside the repository
   :header-rows: 1

   * - build
     - flow
     - outcome
   * - trial B
     - clear arcs in the repairs
     - reset assertion clean except func-mode ``scan_out``; partition
       clock edge 186 ps at typical; top shift hold -6 ps
   * - trial D
     - signoff-11's partition, shift-mode repair margin 0.15 ns
     - top setup -0.012 ns at slow on a functional scan hop
   * - trial E
     - signoff-11's partition stages rerun with the antenna repair
     - antenna passes; partition final ``8552fae56f4f6905``, equal to
       run signoff-12's

Run signoff-16 then built and signed off the release with all of these
(``runs/signoff-16.rst``), after run signoff-13 had shown one more miss,
which the constraints answer (``runs/signoff-13.rst``).
