mutants-1: surviving mutants settled by proof
=============================================

Run mutants-1 re-ran both mutant draws on commit ``c2a86f0`` and then ran the
new mutant proofs on commit ``1eaa0b6``, which added them. The draws left the survivors
that the testbench notes list, and three of the four survivors are now proved
equivalent to the original RTL at the ports of a unit around them.

Draws
-----

``signoff run signoff/crb_part.toml --only mutants -j 3`` took 297 s and
``signoff run signoff/crb_top.toml --only mutants -j 3`` took 490 s, each with
its own ``--out`` folder::

  crb_part  all: 100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 2 set aside)
  crb_part  control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
  crb_top   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  crb_top   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 2 set aside)

The survivors were partition 101 and 110 and top 93, 102 and 110, the same as
before.

Proofs
------

``make mutant-proofs`` builds each mutated copy with ``proofs/mutate.tcl``
and runs one ``sby`` task per survivor. ``make mutant-proofs-bad`` runs the
same tasks on three mutants that the bench catches, with and without the
induction invariants.

.. list-table::
   :header-rows: 1

   * - task
     - mutant
     - result
     - time
   * - ``scheduler.sby part101``
     - partition 101
     - PASS, k-induction at depth 12
     - 27 s
   * - ``queue.sby part110``
     - partition 110, top 93
     - PASS, k-induction at depth 32
     - 208 s
   * - ``sequencer.sby top110``
     - top 110
     - PASS, k-induction at depth 8
     - 1 s
   * - ``scheduler.sby part91``, ``part91_ports``
     - partition 91 (caught by ``cancel``)
     - FAIL at step 4, without invariants on ``even_enable``
     - 2 s, 2 s
   * - ``queue.sby part30``, ``part30_ports``
     - partition 30 (caught by ``bist``)
     - FAIL at step 10 on ``busy``, with and without invariants
     - 5 s, 3 s
   * - ``sequencer.sby top1``, ``top1_ports``
     - top 1 (caught by ``reset``)
     - FAIL at step 6, without invariants on ``row_phase`` with
       ``row_start``
     - 1 s, 1 s

``make mutant-proofs`` took 3 min 53 s on one thread, almost all of it the
basecase of the ``queue`` proof, and ``make mutant-proofs-bad`` took 19 s.
Other worktrees were running their flows on the machine at the same time.

The ``queue`` induction needs far less than 32 steps. At depth 12 it ended
UNKNOWN, and at 16 and 24 it passed in 20 s and 71 s. Commit ``06ab932`` set
the depth to 16, and there ``make mutant-proofs`` passed in 31 s (14 s, 18 s
and 1 s for the three proofs) and ``make mutant-proofs-bad`` in 19 s, with
the same counterexamples as above.

Failed attempts
---------------

The first scheduler proof asserted the ports and the state of both copies,
but the induction failed from a state in which a response was under way while
the access monitor was idle, so a new request could change ``host_pair`` in
the record's window. Invariants that allow at most one access stage at a time
and tie the record's age to the response pipeline closed it at depth 12.

The ``queue`` proof was first run with ``abc pdr``. It had reached frame 72
after about two and a half minutes with no verdict and was stopped. With
``smtbmc`` the row spacing monitor first failed the basecase at step 2,
because it had a synchronous reset while the column controller's is
asynchronous. With an asynchronous reset on the monitor, and invariants that
tie the monitor to the controller's group and slot and allow both queue
entries only in a cycle that decides a write slot, the induction passed at
depth 32 in 5 s.

To check that the ``queue`` proof needs its row spacing assumption, we ran a
copy of its miter outside the repository with the assumption and the monitor
invariants removed, as a bounded check of the ports alone. It failed at step
21 on the odd bank's write data. Its ``row_start`` came in three consecutive
cycles and again nine cycles later, in the first group's write slot.

Not settled
-----------

Top mutant 102 (``bist_ren_q`` of ``u_part3`` stuck at 1) is still a
survivor. A proof would need the four macros with their arrays and every
reader of their output registers in one unit, and we did not build it. The
sign-off tool still lists all five survivors, since it does not read these
proofs.
