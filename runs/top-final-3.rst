top-final-2 and top-final-3: the top through sign-off
=====================================================

The top was built again from synthesis against the partition's final views
(run final-3), with its own flow SDC that leaves ``scan_en`` free so that the
shift paths get hold repair. The first sign-off run (top-final-2) could not
read the final netlist::

  ERROR: Cannot add cell `\clock_branch_cfg' because a signal with the same
  name was already created

The trunk script named each repeater and its output net alike. The same
clash left the 26 trunk nets without parasitics. The nets now take a
``_net`` suffix. A hold margin of 0.2 ns, chosen to cover the 0.17 ns by
which the extracted top had read worse than the flow's estimate, ran out of
buffers (RSZ-0060 after 1,222), so the margin is 0.1 ns.

Top-final-3 ran every check. DRC and LVS ran as runs of their own beside the
other groups, to fit the time.

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-1 (routed partition views)
     - top-final-3
   * - setup WNS, slow, functional
     - +0.62 ns (own session)
     - +0.293 ns
   * - hold WNS, fast, functional
     - -0.19 ns (own session)
     - +0.089 ns
   * - hold WNS, shift
     - not run
     - -0.050 ns
   * - routing violations
     - 0
     - 0

Open after this run, each in ``signoff/pending``:

- shift-mode hold at ``rst_cfg_n`` into the configuration synchronizer;
- slew at three partition-pin diodes and capacitance at four buffers;
- the partitions' ``scan_in`` pins, which sign-off compares with the RTL but
  cannot list as inserted;
- two CRC registers whose equivalence proof was undecided;
- block-wide skew of 1.209 ns and boundary hold misses in flat timing. The
  top balanced its registers to the partition Liberty's latency of 1.316 ns,
  while the flat measurement puts the partition's registers 2.09 ns behind
  its clock pin. The next run must balance to the measured insertion.

``[[allow]]`` entries for the two constant response bits and the ignored
address and strobe bits, and a ``[[crossing]]`` entry for the raw reset into
the partitions, were added after this run and passed a run of the structure
and crossings groups on its netlist.
