Scan chains
===========

Every flop of the block is a scan flop (``sg13g2_sdfrbpq_1``) on one of eight
chains. Each chain enters at the top's ``scan_in[i]``, runs through a share of
the top's own flops, crosses a lock-up latch into one partition chain and
leaves from that partition at the top's ``scan_out[i]``. A partition has two
chains of its own, from its ``scan_in[c]`` to its ``scan_out[c]``, and top
chain ``2p + c`` continues into chain ``c`` of ``u_part<p>``.

In shift mode ``test_mode`` and ``scan_en`` are 1. The root multiplexers then
put ``clk_scan`` on both the core and the configuration tree, and every clock
gate is open through its test enable, so every flop shifts on the rising edge
of ``clk_scan``.

Chains
------

The figures are from the runs listed at the end.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - lock-up latches
   * - partition
     - 2
     - 751, 750
     - none
   * - top, own share
     - 8
     - 181 or 182
     - 12
   * - top, whole chain
     - 8
     - 931 to 933
     - 12

The partition's 1,501 flops all sit on ``clk_core``. The top's 1,450 flops sit
on the core and the configuration tree.

Stitching
---------

Scan replacement runs after the floorplan, ahead of the power grid. The chains
are stitched by ``flow/scan/stitch.tcl`` right after global placement
(``POST_GLOBAL_PLACE_TCL``), when the pins are placed and the cells stand
where the flow leaves them. Buffering of the new nets and legalization of the
latches follow in the flow's own resize and detailed placement steps. The same
script serves both levels and finds everything by query:

- scan flops are the cells that have both ``SCD`` and ``SCE``;
- chains are the ``scan_in[i]`` ports;
- a chain whose ``scan_in[i]`` reaches a partition pin ends there, otherwise
  it ends on ``scan_out[i]``, whose tie cell from the RTL is removed;
- every ``SCE`` is connected to ``scan_en``.

The flops are ordered in upright strips, west to east, alternately north-going
and south-going. For n flops over an area A the strip width is sqrt(3A/n),
which is 37.5 um in the partition and 41.2 um at the top. The order is cut into
equal shares, within two flops because a synchronizer pair is never split, and
the shares go to the chains
in the west-to-east order of their ends. Each share is turned so that its ends
lie nearest its ``scan_in`` and its end point. In the partition this gave
19,095 and 20,502 um of Manhattan distance between neighbours for the two
chains.

The first stage of a synchronizer (``crb_reset_sync``,
``crb_core_reset_sync``, ``crb_sync``) must drive only its second stage. All
three modules name that register ``first_stage``, and the script keeps it and
its second stage together, in that order, so no chain ends on a first stage.
The partition's reset register and the tap registers that drive the
partitions' ``rst_n`` sample a synchronized signal, so they are not first
stages and are stitched like any other flop.

Lock-up latches
---------------

A lock-up latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high, ``GATE_N`` on the
clock of the flop before it) is placed wherever a chain changes clock source:

- at the end of every top share, ahead of the partition pin, because the
  partition's flops are clocked later, behind the tap gate and the
  partition's own tree;
- between the configuration and the core flops within a top share, because
  the two trees are built from separate roots.

A clock source is the port or cell found by tracing a flop's clock back
through buffers, inverters and clock gates. Within a share, the flops of one
source stay together. The latch is open while the clock is low, so it holds
the bit through the high phase. The next flop therefore captures the bit that
the previous flop held before the edge, as long as its clock is late by less
than half a period (20 ns). A latch adds no shift cycle.

Shift test
----------

``scripts/scan_shift/run.sh`` takes a level and its netlists, written from the
placed or later database by ``write_verilog``. The top is simulated flat, with
the partition's netlist under each partition instance. The standard cells are
modelled from the typical Liberty by Yosys (``read_liberty``). The clock gate,
whose function is a state table, has a model of its own. The SRAMs are empty
stubs because no chain passes through them. The run:

- counts the scan flops in the flattened netlist;
- builds the testbench with Verilator, holding ``test_mode``, ``scan_en``
  and the raw resets at 1, the functional clocks at 0 and leaving the other
  inputs unconnected;
- shifts a random pattern, 128 bits longer than the flop count, into every
  chain at the scan clock (``clk_scan`` at the top, ``clk_core`` in the
  partition);
- finds for each chain the delay at which ``scan_out`` repeats ``scan_in``,
  which is the chain's length.

A chain fails if no delay up to the pattern length minus 64 bits matches, and
the run fails if the lengths do not add up to the scan flop count. The
simulation has no delays, so hold and the lock-up latches are judged by the
shift-mode timing, not here.

The case ``tests/cases/scan_broken.tcl`` writes a copy of the partition's
netlist in which the first flop of chain 0 takes its scan input from
``scan_in[1]``. The shift test must report chain 0 as broken on it.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make crb_part-scan-shift``
     - shift test on the partition's newest database
   * - ``make crb_part-scan-shift-broken``
     - the broken copy, which must fail on chain 0
   * - ``make crb_top-scan-shift``
     - shift test on the top's and the partition's newest databases
   * - ``make scan-shift``
     - all three

Runs
----

.. list-table::
   :header-rows: 1

   * - design
     - database
     - result
   * - partition
     - placement stage rerun from the current floorplan with the stitch hook
     - 751 and 750 flops, SCAN SHIFT PASS, 30 s
   * - partition, broken copy
     - the same database
     - chain 0 BROKEN, SCAN SHIFT FAIL, as required
   * - top
     - macro placement with scan replacement, then global placement in a
       scratch session
     - 933, 931, 932, 931, 933, 931, 932 and 931 flops, 12 latches, SCAN
       SHIFT PASS, 60 s

Open points
-----------

- The flow's constraints hold ``scan_en`` at 0, so the resizer leaves the
  enable unbuffered (1,503 pins in the partition) and shift paths get no hold
  repair. The flow should leave ``scan_en`` and ``test_mode`` free.
- The top was not yet placed with the project's own tap cell and grid steps,
  so its chain figures will change with its first full placement.
