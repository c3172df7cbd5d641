# Freeland-CRB

Freeland-CRB is the column readout back end of a 2048 x 1088 stacked
machine-vision sensor on IHP SG13G2. It turns the raw 13-bit redundant SAR
decisions of each column into 12-bit pixels with per-column coefficients,
removes the reset level and the dither, applies offset and gain, trims the
four most significant weights with a background sign-sign LMS loop, and sends
eight pixels per cycle with a CRC-16 at the end of every line. The block has
two levels: the partition `crb_part` (512 columns, two 256x64 single-port and
two 256x16 two-port SRAMs), hardened once and placed four times, and the top
`crb_top` with the row sequencer, the AXI4-Lite register file, the clock trunk
and the output stage.

![Partition layout](runs/crb_part.png)

![Block layout](runs/crb_top.png)

Both pictures are generated from the final GDS of run signoff-21 by `make pictures`
(`scripts/pictures/layout_png.py`).

**Status: release 1.5 is signed off.** Run signoff-21, `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit `bfb0a6e` with an empty
build folder, gave SIGNOFF PASS for the partition `crb_part` and the top
`crb_top`, in both modes at all three corners, and every project script
passed. `signoff run --release` on the same databases passed both levels
(run release-10). See the Release 1.5 section and `runs/signoff-21.rst`.
Release 1.4 (commit `a684505`, run signoff-16), release 1.3 (commit
`103a150`, run signoff-10), release 1.2 (commit `2f7b89f`, run signoff-7),
release 1.1 and release 1.0 stay in history and are described at the end.

The RTL was frozen at commit `081073a` (specification, RTL freeze). The top's
RTL changed for releases 1.3, 1.4 and 1.5, and the partition's for release
1.5, each change with its reason from a report and a failing test
(specification, sections Release 1.3 to Release 1.5).

## Targets and results

Figures come from run signoff-21 (release 1.5, commit `bfb0a6e`, `make
signoff` from a clean checkout, cell views of revision 0.1.4), whose
sign-off figures `runs/signoff.csv` holds, and the mutation figures from the
release run release-10 on the same databases. Records of the runs that
decided something are in `runs/`. Timing is signoff's, on extracted
parasitics with 5% derates, one corner per session.

| target | limit | measured | source |
|---|---|---|---|
| core clock, partition, setup at slow (1.08 V, 125 C) | 7.142 ns | +0.118 ns slack | signoff, crb_part |
| partition hold, fast corner | 0 ns | +0.033 ns slack | signoff, crb_part |
| top setup, slow, functional | 0 ns | +0.273 ns slack | signoff, crb_top |
| top hold, fast, functional and shift | 0 ns | +0.056 and +0.059 ns slack | signoff, crb_top |
| row time with 64 write-backs | 288 cycles | 288 | bench `workload` |
| latency, column pair to pixels | 13 cycles, equal in all partitions | 9 | bench `workload` |
| partition cells (planned 17,000) | | 10,715 synthesized | signoff, crb_part |
| top cells (planned 11,000) | | 4,435 synthesized | signoff, crb_top |
| partition utilization | 52% | 45.9% placed with the spares (floorplan check), 54.6% final, not met | `make crb_part-check`, `make crb_part-check-final` |
| partition outline | at most 770,000 um2 | 952.8 x 801.36 um (763,536 um2) | signoff, crb_part |
| block outline | about 4:1, at most 3,860,000 um2 | 3905.04 x 979.02 um (3.99:1, 3,823,112 um2) | signoff, crb_top |
| channels between partitions | 40 um | 30 um | floorplan |
| IR drop per rail, partition and top | 1.5% each (half of 3%) | 0.028% and 0.107% | signoff |
| coverage, lines and branches | 90% | 100% and 100%, both levels | signoff |
| mutants, all and control | 85% and 70% | partition 96.7% and 90%, top 100% and 80% (by the bench alone, the release bar) | signoff (release-10) |
| DRC, LVS, antenna | 0 | 0, clean, 0 at both levels | signoff |
| strict antenna (kit's deck made strict) | 200, marginal to 220 | pass on both GDS; one partition gate marginal at 200.8 (two gate shapes), none over 220, none in the top's own wiring | `make antenna-strict` |
| core insertion delay | 5.1 ns | 4.047 ns slow, 1.754 ns fast | `make measure-clock` |
| core skew in each partition | 0.6 ns | 0.346 ns slow, 0.166 ns fast | `make measure-clock` |
| core skew block-wide | 0.8 ns | 0.451 ns slow, 0.199 ns fast | `make measure-clock` |
| worst clock transition, top and partition | 0.64 ns (clock plan) | 0.208 and 0.175 ns slow, 0.153 and 0.104 ns fast | `make measure-clock` |
| tap arrivals (hand-off figure) | within 0.2 ns | 2.228 to 2.262 ns slow (spread 0.034), 0.926 to 0.939 ns fast (spread 0.014) | `make measure-clock` |
| flat timing across both levels, both modes | 0 ns | setup +0.134 ns, hold +0.034 ns (worst of slow, typical and fast in both modes) | `make measure-flat` |
| reset assertion through the clear pins, flat | 0 ns | top +0.146 ns setup (slow) and +0.408 ns hold (fast), partition alone +0.210 and +0.535 ns; the scan outputs in func mode, left out, -0.934 ns | `make measure-flat`, `make measure-flat-part` |
| `clk_cfg` offset against `clk_core` that the block tolerates (hand-off figure) | | 0.103 ns late and 0.174 ns early (fast corner, beyond the constraints' uncertainty) | `make measure-flat` |
| idle power with all regions gated (hand-off figure) | 15% of full load | 11.2% (14.29 of 127.61 mW, typical corner) | `make measure-power` |
| Liberty views against flat timing, read as late and early pairs | 30 ps, and pessimistic beyond 10 ps | every pair within 5 ps, largest optimism 5 ps (top output max) | `make measure-views-check` |
| scan shift, every chain | pass | partition 2 chains and 1,500 flops, top 8 chains and 7,459 flops, pass, broken chain caught | `make scan-shift` |
| four-state reset check | no unknown control output | RTL and laid-out netlists pass, 25 signals | `make measure-reset*` |

The top's own sign-off reads the partition through its late Liberty view
alone (the sign-off command takes one view per corner for a hardened block),
so its hold at the partitions' outputs is optimistic by the early and late
clock difference; this is the `tool:` row of `signoff/pending`, and flat
timing of both levels stands in for it. The power figures rest on the
typical corner. Both are estimates in that sense. Flat timing reads both
levels' netlists with their sign-off parasitics; the other scripts read both
levels' own netlists and extraction.

## Release 1.5

Release 1.5 is a new layout of both levels. It mends the one case in which
the block accepted a transfer while the logic behind it was in reset: a
coefficient or BIST access (`COEF_LO`, `COEF_HI`, `BIST_CTRL`,
`BIST_FAIL`) whose ready the register file had raised one `clk_cfg` cycle
ahead completed its handshake one or two core cycles after the core logic
entered reset (design review F1). The RTL of both levels changes
(specification, sections Resets and Release 1.5):

- The top's core reset synchronizer has five stages. The core logic of the
  top and of all four partitions enters reset on the fifth rising `clk_core`
  edge after `rst_core_n` falls, and leaves it on the fifth after it rises.
  The minimum reset lengths stay at 8 cycles of each domain's clock
  (57.14 ns for `rst_core_n`, 114.27 ns for `rst_cfg_n`).
- The register file takes a warning from the synchronizer's second stage,
  through an ordinary timed path, and raises no window ready from the next
  `clk_cfg` edge. The last window handshake comes on the fourth edge after
  the fall at the latest, one edge before the core logic enters reset.
- Each partition's `rst_n` comes from the synchronizer's third stage through
  a register in its tap and one reset register in the partition, and the tap
  holds the partition's clock gate open from the third edge, so every
  partition enters and leaves reset with the top. `rst_n` is now a north
  input with the north budget.
- `ID` reads 0x43524204.

The new bench test `resetentry` presents each window access, as a read, a
write or both, while `rst_core_n` falls in each of ten cycles around the
access and at four points of each cycle, in 480 resets of the minimum length,
and a monitor fails any window handshake on the aw, w or ar channel while
the core logic is in reset (*Testbench*, section Reset entry). It shares the
run `reset,resetentry`. On the release 1.4 RTL it failed alone with 32
errors, the first `COEF_LO read presented at edge 2173, fall in cycle 2174
at 0.10 of the cycle, read: answered SLVERR at edge 2179, no later than the
edge 2179 at which the core logic enters reset` (`runs/reset-window-1.rst`).

The top's mutant draw of this release left mutant 11 alive (29 of 30 in run
signoff-21): the raw reset input of the core synchronizer's bypass
multiplexer stuck at 0, which only test mode shows. The `reset` test now
ends with a core reset in test mode, which fails on that mutant and passes
on the design (*Testbench*, section Test mode reset; `runs/mutant-11.rst`).
The release run release-10 reads this bench, in a clone of commit `da25e9a`.

The flow changed at both levels:

- In the partition's ECO stage (`runs/final-4.rst`, `runs/signoff-17.rst`),
  setup misses after extraction are sized up in place, a chain-end flop
  whose port buffer takes its net over the fanout limit gets a buffer for its
  other loads, and two SRAM pins that the strict antenna deck failed at 222.6
  get a buffer beside them.
- In the top's tree step, a register more than 300 um from its clock driver
  gets a buffer of its own, and the shift-mode input step also takes
  `s_axi_wdata` (`runs/top-final-4.rst`).
- Before the top's global routing, every partition input whose driver stands
  more than 40 um from its pin gets a buffer beside the pin (357), so that no
  long top wire hangs on a partition gate, and the antenna repair after
  detailed routing may take ten rounds (`runs/signoff-19.rst`,
  `runs/top-final-5.rst`, `runs/top-final-6.rst`).

| level | `signoff run --record` in `make signoff` (run signoff-21, commit `bfb0a6e`) | `signoff run --release` on the same databases (run release-10) |
|---|---|---|
| `crb_part` | SIGNOFF PASS (28 passed), final database `2688d29865434e61` | SIGNOFF PASS (29 passed, record included) |
| `crb_top` | SIGNOFF PASS (29 passed), final database `ca80630761aa43aa` | SIGNOFF PASS (30 passed, record included) |

Run signoff-21 ran in a clone with no specification lock beside it, so
`lock` is N/A there; `signoff lock` in the checkout passes. The partition's
final database is that of runs signoff-18 to signoff-20, so the partition
flow repeated exactly across four clean builds. Four clean runs of release
1.5 missed before it, each on one item that a flow change then mended:

| run | commit | missed |
|---|---|---|
| signoff-17 | `91548fc` | strict antenna: one SRAM gate in the partition at 222.6 |
| signoff-18 | `4fdbd10` | top clocks: a 201 ps edge at `u_output.tap_valid[2]`, 611 um from its buffer; flat hold -0.002 ns in shift mode at fast |
| signoff-19 | `77223ae` | strict antenna: the gate behind `coef_wdata[25]` in two partitions at 241.6 and 222.5, under a 105 um Metal2 run of the top |
| signoff-20 | `ca5df51` | top grid and IR: the 357 new buffers had no supply connection |

CI passed on `da25e9a`, which holds the code, bench and flow of this release (run ci-19, 14 min); later commits change only documents, run records and the figures quoted in `signoff/pending`.

Still open:

- Partition utilization at the final stage is 54.6% (236,427 um2 of cells
  over 432,631 um2, run signoff-21) against the 52%
  target (`signoff/pending`, `partition_utilization_final`; `make
  crb_part-check-final` fails on it). The width is fixed by the partition
  step and the locked outline limit of 770,000 um2 allows one more row
  (floorplan notes, section Utilization).
- The `tool:` row stays: signoff 1.6d takes one Liberty view per corner for
  a hardened block. Retried in this release: a list of the late and early
  views under a corner of `lib` passes `signoff validate`, and a run then
  stops sdc and slack with "there is no file" naming the list. Flat timing
  stands in.
- A reset value of 0 in the sequencer's three sign delay stages passed every
  bench run of release 1.4; we reasoned that it cannot reach an output and
  did not prove it. The `reset` run now sends a `row_sync` at each edge
  around the end of a core reset, and the bench takes one again from the
  fourth edge after the leaving edge, but that mutation was not tried
  against it.
- The bench's handshake monitor never fired on the release 1.4 RTL, whose
  late handshakes fall before the fifth edge that the bench takes as the
  entry; it was seen to fire (194 errors) on a copy of the release 1.5 RTL
  whose register file closes the windows on `core_active` alone. The checks
  that the outputs are 0 from the entry edge were never seen to fail.
- Flat timing leaves the reset assertion paths to `scan_out` out of its
  func-mode verdict, since only the shift mode reads those pins; they are
  listed in each session's log.
- The partition abstract carries no antenna gate areas, so signoff's antenna
  check at the top leaves the partition inputs out (its note says so) and
  the router's repair cannot see them. The top's buffers keep its long wires
  off them, and the strict deck on the top's GDS, which holds the
  partitions' layout, is the only check of those gates.
- Partition mutant 14 (`bist_check_q` stuck at 0, `rtl/crb_part.sv` line
  86) survives the partition's bench in the draw of release run release-10
  (29 of 30, against the bar of 85%). The draw of run signoff-21 did not
  hold it. The partition's bench runs in `designs/crb_part.json` include the
  `bist` test, in which every compare passes. The BIST fault runs of the
  sign-off configuration, in which a compare must fail, are not among the
  runs that the draw's verdict counts. No test for it was written in this
  release.
- The antenna repair after the top's detailed routing clears one net and
  can break another in each round. The seventh round left none on this
  layout, and a later layout may need more.
- From earlier releases: block-wide skew, the untraced IR and power rises,
  the reset bound of 5.0 ns in the SDC only, top mutant 102 without a proof,
  and the locked cell limits (34,000 and 22,000) at twice the requirements'
  estimates.

## Release 1.4

Release 1.4 is a new layout of both levels on the release 1.3 register
behaviour, with two changes that software sees (*Freeland-CRB interface*,
section Changes in release 1.4):

- A row started by a `row_sync` 1 to 3 cycles after an accepted one is now
  corrected with the dither sign that the pins showed at that `row_sync`
  (the sequencer records its sign register three edges late, as the pins
  follow it). Release 1.3 corrected it with the new sign, so every pixel of
  that row was off by 2D times the gain.
- `ID` reads 0x43524203.

The release 1.3 patches stand in `rtl/`, `tb/` and `designs/`. The flow and
the project's checks changed as follows.

- Reset assertion. The repairs after the tree and after global routing at
  both levels run with OpenSTA's clear and preset arcs enabled, so they size
  the paths from each reset synchronizer through the registers that it
  clears, which no tool timed before (-1.910 ns at the top and -1.152 ns in
  the partition at slow, `runs/reset-timing-1.rst`). Flat timing now reads
  both levels' sign-off parasitics and times those paths in both modes at
  slow, typical and fast (`make measure-flat`, `make measure-flat-part`).
- Clock offset. The same flat sessions give the worst slack between
  `clk_core` and `clk_cfg` each way and the offset of `clk_cfg` that the
  block tolerates, which the integration notes state (section Clocks).
- Two flow steps keep marginal items under their bars: partition registers
  more than 150 um from their clock driver get a buffer beside them
  (`flow/clock_far_sinks.tcl`), and the top's `row_sync` and `row_first`
  registers get a delay cell where their shift-mode hold is under 0.15 ns
  (`flow/scan/shift_hold.tcl`). The partition's ECO stage repairs antennas
  after its routing in place.
- Constraints. In func mode the paths within `clk_core` from the scan
  lock-up latches into the partitions' scan inputs are false, since with
  `scan_en` at 0 no flop captures them; they missed setup by 0.188 ns in run
  signoff-13. Flat timing checks the reason on the layout (design review F6).
  The flow keeps timing them.
- Utilization. The floorplan check's bar is the 52% target; CI holds the
  placed partition to it.
- New tests: the bench run `closesync` (in the run `overrun,closesync`,
  since signoff allows twelve bench runs) fails on the release 1.3 sequencer
  with 1542 errors, every word of the three rows started 1 to 3 cycles after
  an accepted `row_sync` in both passes, 0x80 low per pixel, and passes now
  (*Testbench*, section Close row_syncs). The model test
  `test_close_row_sync_takes_the_sign_on_the_pins` fails on the release 1.3
  reference model, which flipped the pin at once, and passes now.

| level | `signoff run --record` in `make signoff` (run signoff-16) | `signoff run --release` on the same databases (run release-9) |
|---|---|---|
| `crb_part` | SIGNOFF PASS (28 passed), final database `8552fae56f4f6905` | SIGNOFF PASS (29 passed, record included) |
| `crb_top` | SIGNOFF PASS (29 passed), final database `a2c3ea1c2d13a6dc` | SIGNOFF PASS (30 passed, record included) |

Run signoff-16 ran in a clone with no specification lock beside it, so
`lock` is N/A there; `signoff lock` in the checkout passes. Both final
databases are those of run signoff-13 (`runs/signoff-13.rst`), and the
partition's also those of run signoff-12, so the flow repeated exactly
across three clean builds.

The worst reset assertion slacks in flat timing on the sign-off parasitics
are +0.213 ns setup at slow (the output `col_sel[9]`, from the synchronizer
of `u_part1`) and +0.438 ns hold at fast at the top, and +0.026 ns setup
(`coef_rdata[7]`) in the partition alone; the `scan_out` paths in func mode,
left out, read -1.074 ns. The block tolerates `clk_cfg` 0.071 ns late and
0.149 ns early against `clk_core` at its pins, both set by hold at fast (the
integration notes, section Clocks). Partition utilization is 45.9% placed
and 54.6% at the final stage, against the 52% target.

Its open items carry over to release 1.5, except the window handshake during
a core reset, which release 1.5 mends.

## Release 1.3

Release 1.3 was a metal-only functional ECO of the top on the release 1.2
layout: an AXI4-Lite access to an address that holds no register completes
with SLVERR, and `ID` reads 0x43524202. It was signed off from a clean build
of commit `4314d36` in run signoff-10 (`runs/signoff-10.rst`): SIGNOFF PASS
for `crb_part` (28 passed), `crb_top` (the release 1.2 base, 29 passed) and
the ECO's own configuration `crb_top_eco` (30 passed, with a `[frozen]`
table on the base and goals of zero cells added, removed, moved and
resized), and `signoff run --release` passed for all three (run release-8).
The ECO used 9 of 91 spares, rerouted 42 nets and changed Metal1 to Metal5
and Via1 to Via4 alone.

Release 1.4 is a new layout, so the ECO's stage, configuration, patches and
checks left the build and CI. They stay in the tree and run at commit
`103a150` (`make signoff` there rebuilds release 1.2 and makes the ECO on
it):

- `eco/release-1.3/`: the makefiles (`eco.mk`, `eco_checks.mk`,
  `eco_scripts.mk`, which lay in `flow/` at that commit), the configuration
  `crb_top_eco.toml` with its generator input, the RTL, bench and design
  patches (`crb_top_regs.patch`, `crb_tb.patch`, `crb_designs.patch`, in
  `eco/` at that commit), the gate patch, the candidate spares and the lists
  of neighbours and lower-layer nets;
- `flow/crb_top/eco.tcl`, `eco_patch.tcl`, `eco_route.py`,
  `eco_candidates.tcl`, `eco_check.tcl` and `eco_paths.tcl`, `scripts/eco/`
  (whose `dateless_digest.py` the hand-off still uses) and the cases
  `tests/cases/eco_base`, `eco_layers` and `eco_patch`, with
  `runs/eco-1.rst`, `runs/signoff-9.rst` and `runs/signoff-10.rst` as their
  records. The cases `eco_digest` and `eco_spares` still serve
  `make dateless-digest-check` and `make crb_top-spare-list-bad`.

The release 1.3 patches now stand in `rtl/`, `tb/` and `designs/`, and the
response proof runs on `rtl/crb_top_regs.sv` (`make response-proof`).

## Release 1.2

Release 1.2 is commit `2f7b89f` as built by run signoff-7
(`runs/signoff-7.rst`, which compares every figure of the table above with
release 1.1 and explains each change of more than 2% or 20 ps). It moves both
levels to the kit's own cell views in `PDK_ROOT`, revision 0.1.4 (Liberty at
the three corners, technology and cell LEF, cell GDS and the CDL for LVS),
for the flow, the sign-off configuration, the project's scripts and the
hand-off. The RTL is unchanged. Run kit-move-1 (`runs/kit-move-1.rst`)
records the move itself, and run signoff-6 (`runs/signoff-6.rst`) the first
clean build on 0.1.4, which signed off both levels but missed four own
checks.

| level | `signoff run` (run signoff-7) | `signoff run --release` on the same databases (run release-5) |
|---|---|---|
| `crb_part` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, record included) |
| `crb_top` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, record included) |

Slack before and after the move, worst over both modes, in ns:

| level | 1.1 on 0.1.3 (signoff-5) | 1.1 timed with 0.1.4 (kit-lib-1) | 1.2 on 0.1.4 (signoff-7) |
|---|---|---|---|
| `crb_part` setup, slow | +0.681 | +0.642 | +0.738 |
| `crb_part` hold, fast | +0.021 | -0.007 | +0.021 |
| `crb_top` setup, slow | +0.305 | +0.276 (hand-off check) | +0.054 |
| `crb_top` hold, fast | +0.068 | +0.034 (hand-off check) | +0.020 |

Hand-off figures, from the final databases of run signoff-7:

- tap arrivals of `u_part0` to `u_part3`: 2.266, 2.272, 2.230 and 2.222 ns at
  slow (spread 0.050 ns), 0.945, 0.944, 0.932 and 0.931 ns at fast (spread
  0.013 ns), against 0.2 ns (`make measure-clock`);
- idle standard-cell power with every region gated: 10.9% of full load
  (13.87 of 127.09 mW, typical corner), against 15% (`make measure-power`);
- worst clock transition 0.250 ns at slow in the top and 0.213 ns in the
  partitions, against the clock plan's 0.64 ns; block-wide skew 0.466 ns at
  slow;
- cell library: the kit's revision 0.1.4, for every corner.

The same run built the hand-off (`make handoff`, listed with hashes in
`runs/handoff-manifest.txt`): GDS, LEF, netlist, SPEF and SDC per mode and
corner, and for each Liberty view its early view (see the integration notes,
section "Timing views"). `make handoff-sdc-check` matched the sign-off run's
worst slack of every path group at every level, mode and corner to 0.1 ps,
reading the kit's 0.1.4 Liberty, and `make measure-views-check` passed every
view pair against flat timing.

What changed since release 1.1 (`doc/design_review.rst`, rows H6 to H8):

- Cell views. Both flows set every cell view from the kit, and the sign-off
  configurations give a `lib` for each locked corner and `[platform]` lef,
  gds and netlist. `make kit-views-check` (in CI) confirms that every cell
  view that the flows and the sign-off configurations name lies in the kit's
  folder and carries revision 0.1.4, and that no project script names the
  platform folder's cell views; `make kit-views-check-bad` runs it on copies
  that name the platform folder, which must fail (15 findings).
- Tracks and grid. TopMetal1 tracks use the 0.1.4 pitch of 3.28 um; the
  strap pitch of 75.6 um stays, as derived in the floorplan notes. The new
  via rule names and enclosures are taken by pdngen from the LEF.
- Hold at the cause. Revision 0.1.4 gives every input pin a capacitance
  range, which widens the early and late spread of every path; the delay
  tables on the partition's worst hold paths are unchanged. The repairs now
  read 0.1.4, the partition's repairs read the sign-off RC corners, and the
  partition ECO extracts the routed partition and mends the hold and slew
  misses that the repairs on estimated wires leave (`runs/kit-move-1.rst`).
- Clock gates. Every clock gate whose output reaches a load more than 25 um
  away gets a buffer beside it after the tree (`flow/clock_gate_roots.tcl`);
  in this release only the output stage's gate, whose tree root lay 515 um
  away. `make measure-clock` reports the worst clock transition per level
  with its driver, against 0.64 ns, and `make measure-clock-bad` gives the
  datapath gates a 1 ns edge, which must fail it.
- Early views. A Liberty view has one clock-to-output arc per output, written
  from late arrivals, and with the capacitance ranges the early clock inside
  a level runs up to 0.1 ns ahead of the late one: run signoff-6's views gave
  the earliest outputs up to 0.081 ns (partition) and 0.130 ns (top) too late.
  Each level now also writes an early view per corner
  (`scripts/measure/early_view.tcl`), from a build copy of the kit's cell
  Liberty with every capacitance range at its lower end
  (`make early-liberty`), to be read as the minimum library beside the late
  view.
  The views check reads the pairs, and its bad case also reads a late view
  as its own early view, which must fail (0.082 ns). The top's hold repair at
  fast reads the partition's early view.
- Partition pin edges: new bounds from the top of run signoff-6
  (`make part-edges`).

Still open:

- `tool:` row (`signoff/pending`): the sign-off command takes one Liberty
  view per corner for a hardened block, so the top's sign-off reads the
  partitions' late views alone, and its hold at the partitions' outputs is
  optimistic by up to 0.082 ns at slow. Flat timing of both levels
  (`make measure-flat`), which reads both netlists with their parasitics,
  stands in and passes (+0.004 ns hold).
- The margins are small: top setup +0.054 ns on a functional-mode scan hop
  through a hold delay cell in the partition (flat +0.019 ns), for which the
  mode's constraints are pessimistic, and flat hold +0.004 ns on the input
  `row_sync` in shift mode at fast.
- Block-wide skew at slow is 0.466 ns (release 1.0: 0.337 ns), set by the
  partition's own tree (0.427 ns between its calibration branch and its
  register branch), and insertion at slow is 4.082 ns (release 1.0:
  3.883 ns).
- The IR drop of the top rose from 0.091% to 0.110% with the same straps and
  via counts, and the partition's power rose 2.0%; their causes were not
  traced. The tap spread grew to 0.050 ns at slow: the west pair branch of
  the trunk carries up to 58% more wire capacitance than the east one for
  the same length (coupling to neighbouring wires, `runs/signoff-7.rst`).
- The reset bound of 5.0 ns, which no Liberty view can carry, so the chip's
  timing must keep it from the hand-off SDC.
- Top mutant 102 survives the bench and has no proof, for the reason given
  in *Testbench*, section "Surviving mutants". Partition mutants 101 and 110
  and top mutants 93 and 110 also survive the bench but are proved
  equivalent; signoff does not read these proofs and still lists them.
- The locked cell limits (34,000 and 22,000) are twice the requirements'
  estimates.

## Release 1.1

Release 1.1 is commit `082b5b3` as built by run signoff-5
(`runs/signoff-5.rst`), signed off on the cell views of the flow's platform
folder (revision 0.1.3): SIGNOFF PASS at both levels in `signoff run` and in
`signoff run --release` (run release-3), with every project script passing.
Its hand-off figures were tap arrivals of 2.231 to 2.241 ns at slow and 0.922
to 0.926 ns at fast, and idle power of 11.3% of full load. It added the
per-mode top views written from flat timing, the sign-off RC corners in the
repairs and scripts, the hand-off SDC and its check, the spare cells and the
mutant proofs (`doc/design_review.rst`, rows H1 to H5). Its views and figures
were made with revision 0.1.3 and do not apply to release 1.2.

## Release 1.0

Release 1.0 is commit `91aef28` as built by run signoff-2.

| level | `signoff run` (run signoff-2) | `signoff run --release` on the same databases |
|---|---|---|
| `crb_part` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, record included) |
| `crb_top` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, record included) |

Hand-off figures, from the final databases of run signoff-2:

- tap arrivals of `u_part0` to `u_part3`: 2.186, 2.189, 2.177 and 2.179 ns at
  slow (spread 0.012 ns), 0.970, 0.971, 0.965 and 0.964 ns at fast (spread
  0.007 ns), against 0.2 ns (`make measure-clock`);
- idle standard-cell power with every region gated: 11.5% of full load
  (14.46 of 125.46 mW, typical corner), against 15%
  (`make measure-power`).

Its hand-off was built by `make handoff` from the databases of run signoff-2
in run handoff-sdc-1, with the SDC check passing only with the flow's cell
Liberty (revision 0.1.3); its manifest is `runs/handoff-manifest.txt` at
commit `91aef28`. Its top views, written through the partition's view, were
up to 0.034 ns late on outputs through a partition and 0.10 ns optimistic on
`col_data` setup at slow (`runs/views-1.rst`); release 1.1 replaces them.

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command,
required: only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Icarus Verilog, Verilator,
SymbiYosys with Yices, Tcl, KLayout and Python 3 with pytest. The kit is ihp-sg13g2 in `PDK_ROOT`, whose standard cells must be revision 0.1.4.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, case check, bench and mutants, the mutant proofs and the response proof with their bad cases, the partition flow through placement with the early sign-off and the floorplan and scan check (utilization bar 52%), the kit-views check and the strict antenna check's bad case, the top's synthesis with its early sign-off |
| `make kit-views-check`, `make kit-views-check-bad` | every cell view that the flows and the sign-off configurations name is the kit's, revision 0.1.4; the bad target runs it on copies that name the platform folder |
| `make crb_part-final`, `make crb_top-final` | each level to GDS, stage by stage under `build/` |
| `make mutant-proofs`, `make mutant-proofs-bad` | the equivalence proofs of the surviving mutants (about 30 seconds), and the same proofs on caught mutants, which must fail |
| `make signoff` | both levels from a clean build to GDS, then the two sign-off runs beside the project's own scripts, then flat timing on the sign-off parasitics, the hand-off and its checks, and the bad cases (run signoff-21: 1 h 18 min) |
| `make measure-flat`, `make measure-flat-part` | flat timing of both levels, and of the partition alone, on the sign-off parasitics in both modes at slow, typical and fast: ordinary paths, reset assertion through the clear pins, and the paths between `clk_core` and `clk_cfg` with the offset that the block tolerates; each has a `-bad` target |
| `make crb_part-check-final` | the floorplan check on the partition's final database, which fails on its utilization (listed in `signoff/pending`) |
| `make response-proof` | the proof that the register file answers OKAY, with read data 0, whenever a response's valid is low; `-bad` must fail on a copy that keeps its read response |
| `make measure-views-check`, `make measure-part-pins` | every Liberty view pair (late and early) against flat timing per level, mode and corner, and the top's partition pin edges against the partition views' bounds; each has a `-bad` target |
| `make early-liberty` | the build copies of the kit's cell Liberty, every capacitance range at its lower end, from which the early views are written (nothing of the kit is committed) |
| `make part-edges` | writes the partition views' edge bounds (`flow/crb_top/part_edges.tcl`) from the top's final database |
| `make pictures` | the layout pictures in `runs/` from the final GDS of both levels |
| `make handoff` | the hand-off views of both levels (GDS, LEF, late and early Liberty per corner, netlist, SPEF, SDC per mode and corner) under `build/handoff/` |
| `make handoff-sdc-check` | times every level, mode and corner from the hand-off files in plain OpenSTA against the sign-off run's slacks; `make handoff-sdc-check-bad` feeds it broken copies |
| `make antenna-strict` | the kit's antenna deck made strict (a diode counts at a layer only where that layer or a lower one joins it to the gate) on the final GDS of both levels, about 12 minutes; `-bad` must see the kit's deck pass and the strict deck fail a gate joined to its diode through Metal2 |

`make signoff` exits with failure unless both levels give SIGNOFF PASS and
every project script passes, after all of them have run. Its verdicts are
collected in `build/signoff/failed.txt`, and `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

`build/` can be a link to a scratch folder. A flow stage is rebuilt when the
content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: the review table and what covers each finding
- `doc/floorplan.rst`: outline, macros, pins, grid and port budgets of the partition
- `doc/measurements.rst`: the project's own measurement scripts and their results
- `doc/integration.rst`: pins, clocks, resets, power connection and hand-off figures for sensor integration
- `runs/`: the table of runs and a record of each run that decided something
