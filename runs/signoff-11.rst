Run signoff-11: first clean build of release 1.4, stopped on a partition antenna
================================================================================

Run signoff-11 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``40c2565`` with an empty build folder, at 8 threads. That commit has
the release 1.4 RTL, bench and flat timing, and the first flow change for
reset assertion: the repairs see the clear arcs, and partition registers far
from their clock driver get a buffer (``runs/reset-timing-1.rst``). The
far-sink step buffered three clock pins::

   crb far sinks: odd_coefficient\[15\]$_DFF_P_ was 257.9 um from clkbuf_5_1__f_clk_core_regs, clock_far_sink_0 added beside it
   crb far sinks: odd_history\[15\]$_DFF_P_ was 184.0 um from clkbuf_5_5__f_clk_core_regs, clock_far_sink_1 added beside it
   crb far sinks: u_gates.u_datapath_gate.u_gate was 172.3 um from clkbuf_leaf_2_clk_core, clock_far_sink_2 added beside it

Both levels were built (partition final ``6bc2a5afa5104c2b``, top final
``b22edb2b87682af3``). The partition's sign-off run failed on antenna, with
every other check that had finished passing, clocks among them::

   FAIL  antenna      0 of 1 items passed, 16 s
           fail nets: 1 nets break an antenna rule: odd_coefficient[19] on Metal3 at _18012_/A (ratio 217.08, at most 200.00)

``check_antennas`` on the flow's final partition database reports the same
net. The partition's ECO stage routes in place after the main routing and its
antenna repair, and no antenna check followed it. The run was stopped 45
minutes in, during the sign-off runs, since a new build was needed anyway;
the top's sign-off run and the scripts did not finish, so nothing of the top
was judged.

Commit ``41c93e9`` added the antenna repair after the ECO stage's routing,
a wider shift-mode hold margin at the top and two corrections of flat timing.
Run signoff-12, the same clean build of that commit, built its partition
(``8552fae56f4f6905``, equal to trial E's) and was stopped when trial D showed
the wider margin costing a functional scan hop its setup
(``runs/reset-timing-1.rst``). Commit ``4465a49`` replaces the margin with a
delay cell on the ``row_sync`` input path, and run signoff-13 built it
(``runs/signoff-13.rst``).
