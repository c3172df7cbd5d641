ready-trial-1: window ready qualified with the core reset
=========================================================

The register file decides ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` one ``clk_cfg`` cycle ahead and registers them, because the
7.8 ns input and output budgets leave no room for a path from an address to a
ready. A coefficient or BIST access whose ready was raised in the cycle before
the core logic enters reset therefore completes its handshake up to two core
cycles into the reset, and is answered SLVERR. We tried the obvious mend: keep
the registered ready, and clear it for the two windows while ``core_active``
is low.

Trial
-----

A scratch copy of commit ``65e1a5a`` registered whether the accepted access is
in a window (``write_window``, ``read_window``) and drove each ready as
``write_accept && !(write_window && !core_active)`` (the read side alike). The
top was synthesized by ``make crb_top-synth`` with the project's flow settings,
and the netlist was timed in OpenSTA at the slow corner with
``constraints/crb_top_func.sdc`` and ideal clocks. ``core_active`` is a
``clk_core`` register (synthesis merged it with the sequencer's first settle
register, which has the same input and reset).

::

   Startpoint: u_sequencer.settle[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: s_axi_awready (output port clocked by clk_cfg)
      7.14    7.14   clock clk_core (rise edge)
      0.26    7.40 ^ u_sequencer.settle[0]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
      0.30    7.97 ^ _3851_/Y (sg13g2_a21oi_1)
     14.28   14.28   clock clk_cfg (rise edge)
     -0.20   14.08   clock uncertainty
     -7.80    6.28   output external delay
             -1.69   slack (VIOLATED)

.. list-table:: Trial netlist, slow corner, ideal clocks
   :header-rows: 1

   * - endpoint
     - worst setup slack
   * - ``s_axi_wready``
     - -1.98 ns
   * - ``s_axi_awready``
     - -1.69 ns
   * - ``s_axi_arready``
     - -1.66 ns

Cause
-----

The core logic enters reset on any ``clk_core`` edge, and the core side knows
it only at that edge. When it is the edge between two ``clk_cfg`` edges, the
ready must fall within 7.142 ns of it, while the output budget asks for the
pin 7.8 ns before the next ``clk_cfg`` edge. The budget for any path from a
``clk_core`` register to an AXI4-Lite output is thus 7.142 - 7.8 - 0.2 =
-0.858 ns before a single cell, and no layout can meet it. A registered ready
can only drop at the first ``clk_cfg`` edge after the core reset is seen,
which the released RTL already does. Sampling the core reset synchronizer's
first stage on ``clk_cfg`` would warn one edge earlier, but would read a
possibly metastable stage in a second register, so it was not tried.

Outcome
-------

The RTL keeps its registered ready. The rule that no port accepts a transfer
while the logic behind it is in reset is not met for this one window: a
coefficient or BIST access whose handshake falls on the first ``clk_cfg`` edge
after the core logic enters reset (one or two core cycles into it) is accepted
and answered SLVERR, and nothing is written. The README lists it as open. No
test was added to the bench for it, since no mend exists that a test could
pass on.
