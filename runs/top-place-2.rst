top-place-2: regions for control and the output stage
=====================================================

Run top-place-1 left the placer free. It put most of the top's logic, the
register file included, in the west half of the strip between x = 800 and
2300 um, rather than at the west end beside the AXI4-Lite pins. We therefore
grouped the registers of the control modules (``u_regs``, ``u_bridge``,
``u_sequencer``, ``u_bist`` and both reset synchronizers) into an inclusive
region at the west end, and those of ``u_output`` into a region under the
pixel pins. Flat synthesis keeps module names only on registers, so the
unnamed logic was left to follow them.

The placement stage failed three times, each on a different tool:

::

  [CRITICAL RSZ-2008] buffering pin u_core_reset_sync.u_bypass/X: wire step options empty
  [ERROR DPL-0400] Detailed improvement internal error: Unable to assign single height cell to segment.
  Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 228) >= this->size() (which is 45)

The first went away when only registers were grouped and the synchronized
reset was held from the timing-driven rebuffering. The second went away with
the placement optimizer off. The third comes from ``check_placement`` on
grouped cells, and a scratch session on the failed database passed once the
groups were emptied. With the groups emptied before legalization the stage
completed, but the layout showed the grouped registers piled against the
region edges at x = 510 and 2150 um, the control region itself empty, and
part of the control logic moved into the south strip. The reset held from
rebuffering failed recovery:

::

  u_core_reset_sync.second_stage$_DFF_P_ -> u_sequencer.row_amp[0]$_DFFE_PN0P_/RESET_B
                                    -2.318   slack (VIOLATED)

.. list-table:: Slow corner, placement parasitics, ideal clocks
   :header-rows: 1

   * - run
     - regions
     - setup WNS
     - setup TNS
     - hold WNS
   * - top-place-1
     - none
     - +0.314 ns
     - 0
     - +0.228 ns
   * - top-place-2
     - control, output
     - -3.092 ns
     - -163.8 ns
     - -0.520 ns
   * - top-place-3
     - none, clock cells fixed
     - +0.850 ns
     - 0
     - -0.550 ns

The regions, the reset hold and the grouping were removed again. Run
top-place-3 keeps only the fixed clock cells (tap gates with their enable
registers, the output gate and the root multiplexers). Holding the control
logic at the west end is still open. Hold in top-place-1 was read against the
partition's placed views, whose clock pin then had no tree, and is not
comparable with the later runs.
