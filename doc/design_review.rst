Design review
=============

Rows R1 onwards are findings on the plan, raised before any design work
from the requirements and the plan alone, and rows S1 to S5 are five more
cases from a second pass over the plan. Rows H1 to H4 are findings on the
hand-off of release 1.0, fixed in release 1.1, and row H5 is a miss found
while release 1.1 was built. Rows H6 to H8 are the library revision, the
clock gate weakness and the views' early outputs that release 1.2 fixes.
Rows E1 to E5 cover the release 1.3 metal ECO: the change itself and the
cases worked through it before the patch was written. Row E6 is an antenna
case that neither the sign-off command nor the kit's deck reports, checked
for release 1.3; the ECO's make targets that they name run at commit
``103a150``. Rows F1 to F6 are the findings of release 1.4, and release 1.5
mends F1. Each row gives the failing case, its severity, the fix and
the test or run that covers it. Severity is serious where a pixel, a
coefficient or a sign-off check would be wrong, minor where a rule was
missing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The CDS step subtracted the dithered reset code, so with D = 24 LSB
       the rows read 1976, 2024, 1976 instead of 2000.
     - serious
     - The reset code is taken as qr - s D with the sign the row was
       converted with.
     - bench run ``flat``
   * - R2
     - One write-back register per bank lost a word in phase-0 rows, where a
       second word is ready before the first one's slot.
     - serious
     - Two-entry queue per bank with the address carried along, served in the
       first write slot after the word is ready.
     - bench run ``workload`` (final coefficients against the model)
   * - R3
     - A coefficient access or BIST on a gated partition never completed, and
       stale DOUT registers behind the datapath gate were returned.
     - serious
     - A pending access or BIST opens the tap gate, every cycle outside a row
       is a write slot, the scheduler and SRAM output registers are ungated.
     - bench runs with accesses to masked partitions, in blanking and before
       the first row, and BIST with all regions gated
   * - R4
     - Gate-enable flops clocked at the gate's input sat 2.4 ns early against
       the other leaves and broke skew.
     - serious
     - Each enable flop is an ordinary balanced leaf beside its gate, driving
       the enable with no logic.
     - skew and insertion script; setup on gate enables at the slow corner
   * - R5
     - Gates that followed the 288-cycle row stranded the last pairs,
       write-backs and the CRC word.
     - serious
     - Datapath gate open through row cycle 294, calibration gate until the
       queue is empty, output stage through row cycle 298.
     - bench run ``window`` (rows separated by blanking)
   * - R6
     - The dither sign was toggled at the start of each readout, so e had a
       fixed sign and the weights ran to their limits.
     - serious
     - ``dither_sign`` applies to the conversion that the next ``row_sync``
       starts; the readout uses the sign of the previous ``row_sync``.
     - bench run ``workload`` against the model; model convergence run
   * - R7
     - Registered test pins and reset synchronizers broke scan shift.
     - serious
     - Clock, test and scan pins are not registered at the partition edge,
       and every synchronized reset is bypassed in test mode. Since release
       1.5 the partition's ``rst_n`` is registered on both sides, with a
       bypass multiplexer after each register.
     - ``make scan-shift`` in run signoff-2 on the final netlists
       (partition 2 chains, top 8 chains of 7,454 flops, broken chain
       caught), and shift-mode timing in sign-off at both levels and in
       ``make measure-flat``
   * - R8
     - A 4:1 outline at 52% utilization did not fit two rows of macros.
     - serious
     - Coefficient banks on the north and south edges, history banks facing
       each other in the middle band. They sit at its west end, since at the
       east end they closed off the north interface and global routing
       failed (runs route-3 and route-4).
     - floorplan check at placement
   * - R9
     - A host write of an offset was undone by a write-back already in
       flight.
     - minor
     - Write-backs write only the correction bits; a host write cancels the
       column's write-back from its calibrated read until its slot.
     - bench run ``cancel``
   * - R10
     - History validity was kept per row, so a partition unmasked in
       mid-frame calibrated against old history.
     - minor
     - hist_valid per partition; the history write sits in the datapath-gated
       stage.
     - bench run ``window``
   * - R11
     - A 12-bit history could not hold a quarter-LSB code, and with phase
       r mod 8 a column was always calibrated with the same dither sign.
     - minor
     - History keeps the low 12 bits and e is taken modulo 4096; phase
       (n + floor(n/8)) mod 8.
     - model convergence run; bench run ``workload``
   * - R12
     - A 64-bit coefficient read as two words could be torn by a write-back
       in between.
     - minor
     - Low-word read fetches and holds 64 bits; high-word write commits a
       staged low word.
     - bench access-collision run
   * - R13
     - A partition step of 17.59 TopMetal1 pitches put partition straps off
       the top's pattern.
     - minor
     - The partition step is a whole number of strap pitches.
     - run signoff-2: ``flow/crb_top/straps.tcl`` stops the floorplan if a
       partition TopMetal1 supply pin lies under no top strap of its net,
       and the top's grid, IR drop (0.095%), routing, DRC and LVS pass in
       sign-off
   * - R14
     - A core reset alone while a coefficient write waited left the
       configuration side waiting forever.
     - minor
     - Coefficient and BIST windows hold ready low from before the core
       logic enters reset until it leaves it (row F1). An accepted access
       whose response has not reached the configuration side by then
       completes with SLVERR.
     - bench reset runs
   * - R15
     - No CRC parameters and no use of ``col_valid``.
     - minor
     - CRC parameters and a worked example in the specification; sticky
       ``col_err`` on a missing ``col_valid``.
     - bench runs ``workload`` and ``colvalid``
   * - S1
     - The dither sign pin sat behind a closed tap gate, so after a window or
       an unmasked partition one row per frame was off by 2D.
     - serious
     - The tap gate opens for 4 cycles after every ``row_sync``, so every
       partition loads the next sign.
     - bench dither-pin check with masked partitions; bench run ``window``
   * - S2
     - An asynchronous reset assertion cleared the request flops of a
       crossing at different times, or changed SRAM inputs next to a clock
       edge.
     - serious
     - Resets are synchronized on assertion as well as on release, so every
       reset change comes from a clock edge and is timed.
     - bench reset runs in each cycle of a transfer; recovery and removal at
       sign-off; the paths from each synchronizer through the registers that
       it clears in ``make measure-flat`` and ``make measure-flat-part``
       (row F3)
   * - S3
     - Port budgets had no stated clock reference, and from the clock port
       the outputs could not meet them.
     - serious
     - Budgets count from the mean clock arrival at the port registers, which
       the receiver must match (interface notes, Port timing).
     - signoff timing, port skew
   * - S4
     - Short windows left some calibration phases unvisited, so many columns
       were never trimmed.
     - serious
     - The calibration counter advances only on calibrating rows and is not
       restarted at frame start.
     - bench runs ``overrun`` and ``frames`` (counter kept across
       ``row_first``, all eight phases in a four-row window); model
       convergence with short windows
   * - S5
     - An ignored ``row_sync`` still started a conversion, so the next row was
       corrected with the wrong dither sign and the row number fell behind.
     - serious
     - Every ``row_sync`` advances R and the sign; an ignored one clears
       hist_valid.
     - bench runs ``overrun`` and ``frames``
   * - C1
     - The model shows that a column whose reset level is far from every
       calibrated threshold never changes an MSB decision between rows, so
       its weights are never trimmed (mean error of c[0] 12.53 after 4000
       rows, from 12.73).
     - serious
     - Open. The fix lies outside this block: the converter array must move
       the reset level across the MSB thresholds (a programmable reset
       offset), or calibration must use another conversion. The block
       calibrates whatever changes.
     - ``python3 model/converge.py``
   * - H1
     - The top's Liberty views were up to 0.10 ns optimistic on ``col_data``
       and ``col_valid`` setup at slow, 0.18 ns on ``scan_en`` and 0.03 ns late
       on outputs through a partition (run views-1), because they read the
       partition through a view written with a fixed clock edge and ideal data
       edges, and kept the test-mode arcs.
     - serious
     - The top's views are written per mode from flat timing of both
       netlists. The partition's views take the slowest and fastest edge that
       the top delivers at each pin, and every data pin carries the 0.6 ns
       ceiling as its maximum transition. A difference from flat timing must be
       pessimistic.
     - ``make measure-views-check`` and ``make measure-part-pins`` on the
       databases of run signoff-5, with their bad cases
   * - H2
     - The hand-off SDC sourced the sign-off command's own SDC library, which
       the chip team does not have.
     - serious
     - One SDC per level, mode and corner with the port file written in and the
       reference pin named.
     - ``make handoff-sdc-check`` and its three bad cases in runs handoff-sdc-1
       and signoff-5
   * - H3
     - Neither level had spare cells, so a late functional change needed a new
       layout.
     - minor
     - A spare pool on a grid in each partition and along the top's strip,
       placed after global placement (floorplan notes).
     - the spare count of the floorplan and scan check in CI, with a copy
       without spares failing it; the spare checks of both levels in run
       signoff-5
   * - H4
     - Five mutants survived the benches, argued unobservable by reading only.
     - minor
     - Equivalence proofs by k-induction of the mutated units against the
       originals, under written input assumptions.
     - ``make mutant-proofs`` and its bad cases in CI (run mutants-1); top
       mutant 102 stays a survivor (``doc/testbench.rst``)
   * - H5
     - The top's setup repair read the AXI4-Lite address paths as met, and
       they missed setup at slow by 0.392 ns in sign-off (run signoff-3) and
       by 0.33 ns in the flow's final report (run signoff-4). The flow
       constraints left ``scan_en`` free, so the repair after global routing
       stopped on 1,314 scan-enable endpoints that sign-off never times; and
       the platform gives Metal5 0.086 fF/um where extraction reads
       0.221 fF/um, so long Metal5 nets were estimated at a third of their
       load.
     - serious
     - No setup paths from ``scan_en`` in the top's flow constraints, which
       keep its hold paths; the top's repairs use the extracted Metal5
       median (``flow/rc_corners.tcl``).
     - run signoff-5: top setup +0.305 ns at slow in sign-off, flat timing
       +0.333 ns; the probe of run signoff-4 for the Metal5 figures
   * - H6
     - Release 1.1 was signed off on the cell views of the flow's platform
       folder (revision 0.1.3), while the kit holds 0.1.4. Timed with the
       0.1.4 Liberty, the routed partition missed hold at fast by 0.007 ns
       in both modes (run kit-lib-1). Revision 0.1.4 gives every input pin a
       capacitance range, so early paths see less load and late paths more.
     - serious
     - Every cell view of the flow and of the sign-off comes from the kit
       (``make kit-views-check``, with a copy naming the platform folder as
       its bad case). The partition's repairs read the sign-off RC corners,
       and its ECO extracts the routed partition and mends the hold and slew
       misses left by the repairs on estimated wires.
     - runs kit-move-1, signoff-6 and signoff-7
   * - H7
     - The output stage's clock gate, a size-1 cell, drove 621 um of wire
       to its tree's root: 0.17 pF, a 1.07 ns edge at slow, block-wide skew
       0.575 ns and insertion 4.197 ns (run signoff-5).
     - minor
     - A buffer beside every clock gate whose output reaches a load more than
       25 um away (``flow/clock_gate_roots.tcl``). ``make measure-clock``
       holds every clock pin to a 0.64 ns transition and names the driver of
       the worst one.
     - ``make measure-clock`` and ``make measure-clock-bad`` in runs
       kit-move-1, signoff-6 and signoff-7
   * - H8
     - Every Liberty view has one clock-to-output arc per output, written
       from late arrivals. With the capacitance ranges of revision 0.1.4 the
       early clock inside a level runs up to 0.1 ns ahead of the late one, so
       the views gave the earliest outputs up to 0.081 ns (partition) and
       0.130 ns (top) too late, optimistic for hold (run signoff-6).
     - serious
     - Each level also hands off an early view per corner, written with the
       capacitance ranges at their lower end and the fastest clock edge, and
       read as the minimum library (``scripts/measure/early_view.tcl``). The
       top's hold repair at fast reads the partition's early view. The
       sign-off command takes one view per corner for a hardened block, which
       stays open as a ``tool:`` row with flat timing standing in.
     - ``make measure-views-check`` and ``make measure-views-check-bad``
       (the late view as its own early view must fail) in run signoff-7
   * - E1
     - An access to an address that holds no register (0x0020 to 0x3FFF,
       0x8000 to 0xFFFF) completed with OKAY, so a stray access never reached
       software as an error, and ``ID`` (0x43524201) could not tell layout
       revisions apart.
     - serious
     - Release 1.3 answers it with SLVERR, read data 0 and nothing written,
       and ``ID`` reads 0x43524202 (bits [7:0] the layout revision). The RTL
       change is ``eco/crb_top_regs.patch``, built as a metal ECO on the
       release 1.2 database from 9 spares.
     - bench run ``unmapped`` (``eco/crb_designs.patch``), signoff equiv and
       rtl on the ECO configuration in run eco-1
   * - E2
     - An unmapped access during a core reset alone: the register file is in
       the configuration domain, so a patch that qualified SLVERR with the
       core slot or ``core_active`` would have held it with ready low, and one
       that checked the address only at the accept would answer a coefficient
       access SLVERR as well.
     - serious
     - The new response depends on the address decode and the accept alone
       (``!write_registers && !write_coefficient`` at ``write_accept``), which
       a core reset does not reach. Coefficient and BIST accesses keep ready
       low through a core reset (row F1).
     - bench run ``unmapped``, parts during a core reset and around its end
   * - E3
     - The AXI4-Lite address paths were the top's hardest in release 1.1
       (-0.39 and -0.33 ns before their repairs). The nearest spares to the
       response registers, in the ``u_regs`` cluster, took the write
       response to -1.32 ns and the tapped read address nets to -0.02 ns at
       slow on the extracted base.
     - serious
     - Every spare assignment was timed on the extracted base before routing
       and chosen by slack (``make eco-candidates``). The responses use
       cluster x0y5 and the ``ID`` bits the ``u_regs`` cluster. Every new
       path meets setup at slow and hold at fast in both modes with the
       7.8 ns budgets; the worst on the ECO's sign-off parasitics (run
       eco-1) is +0.130 ns (setup, ``s_axi_rdata[0]``) and +0.279 ns (hold,
       ``s_axi_rresp[1]`` in shift mode).
     - ``make eco-candidates`` and ``make eco-paths`` (and its bad case) in
       run eco-1
   * - E4
     - The ECO must start from the release 1.2 layout, but a rebuilt base
       that differed (another tool version, a changed script) would have
       carried the patch onto other base layers. The GDS and SPEF of two
       identical runs differ in their write dates alone, so their hashes
       cannot show it.
     - serious
     - ``make eco-base-check`` compares the rebuilt netlists and abstracts of
       both levels with the release 1.2 hand-off manifest before the ECO
       stage runs. The manifest now also records a digest of every GDS and
       SPEF without its dates (``scripts/eco/dateless_digest.py``).
     - ``make eco-base-check-bad`` (an edited abstract, a missing netlist
       and a missing manifest line each fail) and ``make
       dateless-digest-check``
   * - E5
     - A patch written against a new synthesis would name nets that the
       layout does not have, since gate and net names differ between runs,
       and a spare named in the patch could already be in use.
     - serious
     - The patch is written against the release 1.2 final netlist and names
       its nets (``eco/crb_top_patch.txt``). The stage checks every spare
       (its master, every input on a tie, no output connected) before it
       changes anything, and the equivalence check proves the patched
       netlist against the patched synthesis.
     - ``make eco-spares-bad`` (a used spare and a wrong master are refused)
       and signoff equiv in run eco-1
   * - E6
     - A gate whose only diode is joined to it by a higher metal is exposed
       while the lower metals are etched, but the sign-off antenna check and
       the kit's deck count that diode and pass the gate. ECO wires on new
       layers, and partition pins reached from above, can make such gates.
     - minor
     - ``make antenna-strict`` runs a strict copy of the kit's deck on the
       final GDS of both levels and on the ECO's GDS, and fails on a gate
       over 220 (the kit's rule is 200) or any item of another antenna rule.
       One gate stands at 200.4, inside the partition (memory pin
       ``A_DIN[31]`` of ``u_odd_coefficients``, release 1.2), listed as
       marginal; the top and the ECO's nets have none at or over 200.
     - ``make antenna-strict`` and ``make antenna-strict-bad`` (a gate whose
       diode is joined through Metal2 passes the kit's deck and fails the
       strict one), on the databases of run eco-1
   * - F1
     - In release 1.4 a coefficient or BIST access whose ready was raised in
       the ``clk_cfg`` cycle before the core logic entered reset completed
       its handshake at the next ``clk_cfg`` edge, one or two core cycles
       into the reset, and was answered SLVERR without a write. No port may
       accept a transfer while the logic behind it is in reset.
     - minor
     - Mended in release 1.5, and the specification states no exception.
       Ready stays registered, since a ready that falls with the core reset
       would be a ``clk_core`` path to an AXI4-Lite output with 7.142 ns
       against an output budget of 7.8 ns (run ready-trial-1: -1.69 to
       -1.98 ns on the synthesized top). The core reset synchronizer has
       five stages instead, and the core logic enters reset on the fifth
       ``clk_core`` edge after the fall. The register file takes an early
       warning from the second stage through an ordinary timed path and
       raises no window ready from the next ``clk_cfg`` edge, so the last
       window handshake comes on the fourth edge at the latest. The
       partitions take the reset from the third stage through a register in
       each tap and one in the partition, with the tap gate held open from
       the third edge, so they enter and leave reset with the top.
     - the bench's window handshake monitor, which fails a run on a window
       handshake at an edge at which the core logic is in reset (runs
       ``reset``, ``sweep`` and ``unmapped``), and sign-off timing of the
       warning path. Both passed in run signoff-21.
   * - F2
     - A row started by a ``row_sync`` 1 to 3 cycles after an accepted one
       was corrected with the sign that the sequencer had flipped to, while
       the pins, three edges behind the sign register, still showed the old
       one, so every pixel was off by 2 D times the gain.
     - serious
     - The sequencer records the sign register delayed by the pins' latency
       (release 1.4), and the reference model takes the sign that the pins
       show.
     - bench run ``closesync`` (1542 errors on the release 1.3 sequencer);
       model test ``test_close_row_sync_takes_the_sign_on_the_pins``
   * - F3
     - The specification said that every reset change is timed as an ordinary
       path, but OpenSTA times no path through a clear pin unless
       ``sta_preset_clear_arcs_enabled`` is set, which neither the flow nor
       signoff did. Timed so, the paths from the reset synchronizers through
       the registers that they clear missed setup at slow (top -1.910 ns,
       partition -1.152 ns on the databases of commit ``65e1a5a``).
     - serious
     - The repairs after the tree and after global routing at both levels
       run with the clear and preset arcs enabled (``flow/rc_corners.tcl``),
       so they size the reset trees and the logic behind them. Flat timing
       times every such path in both modes at slow, typical and fast on the
       sign-off parasitics, and fails on a negative slack or when no such
       path is timed.
     - ``make measure-flat``, ``make measure-flat-part`` and their bad cases
       (every clear arc disabled must fail), run signoff-21
   * - F4
     - The integration notes asked for ``clk_core`` and ``clk_cfg``
       edge-aligned at the pins with no figure, and the Liberty views keep no
       check between the two clock pins.
     - minor
     - ``make measure-flat`` gives the worst slack between the clocks each way
       and the offset that the block tolerates, which the integration notes
       state (section Clocks).
     - ``make measure-flat`` and ``make measure-flat-bad``
   * - F5
     - The partition's final utilization (54.6%) is over the 52% target,
       while the floorplan check failed only above 55%.
     - minor
     - The check's bar is 52%. The placed partition meets it (45.9%), the
       final stage does not, and the outline limit allows one more row
       (54.2%). Listed in ``signoff/pending``.
     - ``make crb_part-check`` (CI), ``make crb_part-check-final`` (fails)
   * - F6
     - The half-cycle paths from the scan lock-up latches into the
       partitions' scan inputs are timed in func mode, where they carry no
       data, and they missed setup at slow on the release 1.4 layout
       (-0.188 ns into ``u_part2/scan_in[0]``, run signoff-13).
     - minor
     - The functional constraints take the latches' paths within
       ``clk_core`` as false, and leave their crossings between the clocks
       bounded. Flat timing checks the reason on the layout: in shift mode
       every path from a latch ends at a scan data input or a scan output,
       and in func mode every scan enable pin is held at 0.
     - ``make measure-flat`` (``scan_lockup`` figures) and its bad case
       (``scan_en`` at 1 in func mode must fail)
