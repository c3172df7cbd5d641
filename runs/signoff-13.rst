Run signoff-13: release 1.4 built clean, one functional scan hop over
======================================================================

Run signoff-13 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``4465a49`` with an empty build folder, at 8 threads. The partition's
final database came out as in run signoff-12 and trial E
(``8552fae56f4f6905``), with one antenna repair round after its routing in
place. At the top the shift-mode input step added no delay cell (``shift
input hold: 0 delay cells``), since ``row_sync`` read at least 0.15 ns there.
The top's final database is ``a2c3ea1c2d13a6dc``.

The partition gave SIGNOFF PASS (28 passed). The top passed every check but
one::

   FAIL  slack        41 of 42 items passed, 26 s
           fail setup/func/slow_1p08V_125C: -0.18806 ns (at least 0), scan_lockup_4_0/Q to u_part2/scan_in[0]; 2 of 3575 endpoints miss, by 0.3187 ns in all

The two endpoints are ``u_part2/scan_in[0]`` (-0.188 ns) and
``u_part0/scan_in[0]`` (-0.131 ns). Each path starts at a lock-up latch,
which opens on the falling edge, so it has half a cycle, and the partition's
view asks 0.754 ns of setup at ``scan_in`` for its path to the first scan
flop. The functional-mode scan hop had been the top's thinnest path since
release 1.2 (+0.054 ns there), and the new partition, whose own worst setup
is now ``scan_in[0]`` at +0.454 ns, took it over.

These paths carry the chains in shift mode alone: with ``scan_en`` at 0 every
scan flop takes its functional input. Commit ``3446db0`` made them false in
func mode, outside the flow, with flat timing checking the reason, and
``signoff run --only slack,sdc,exceptions,constrained`` on this run's
databases then failed ``constrained``: the false path from the whole latch
also removed the latches' crossings between ``clk_core`` and ``clk_cfg``,
which must keep a bound. Run signoff-14, the clean build of ``3446db0``, was
stopped five minutes in. Commit ``dcbd9d9`` keeps the false path within
``clk_core``; the same four checks on this run's databases then passed
(setup +0.055 ns, hold +0.046 ns), and flat timing and the hand-off SDC writer
agreed. Run signoff-15, its clean build, was stopped 16 minutes in, when CI
on the same commit failed the top's early sign-off: before layout there is no
lock-up latch, and the constraint's pin name matched nothing. Commit
``a684505`` sets the false path only where the latches exist, which passes
the early run and gives the same result on this run's databases. Run
signoff-16 builds it.

The run was stopped during its scripts once the top's verdict was known.
