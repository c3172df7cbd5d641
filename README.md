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

Both pictures are generated from the final GDS of run signoff-7 by `make pictures`
(`scripts/pictures/layout_png.py`).

**Status: release 1.3, a metal-only ECO of the top on the release 1.2
layout, is signed off from a clean build.** Run signoff-10, `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit `4314d36` with an empty
build folder, rebuilt both levels' final databases byte for byte equal to
release 1.2's, ran the ECO stage on them and gave SIGNOFF PASS for the
partition `crb_part`, for the top `crb_top` (the release 1.2 base) and for the
ECO's own configuration `crb_top_eco`, in both modes (`func` and `shift`) at
the slow, typical and fast corners, and every project script passed on the
same databases (`make signoff: PASS`). `signoff run --release` on its
databases (run release-8) passed for all three. Run signoff-9 (commit
`1fb4162`, release-7) gave the same verdicts and figures before the ECO
database was made byte-repeatable. See the Release 1.3 section,
`runs/signoff-10.rst` and `runs/signoff-9.rst`. Release 1.2 (commit `2f7b89f`, run signoff-7),
release 1.1 (commit `082b5b3`, run signoff-5) and release 1.0 stay in history
and are described at the end.

The RTL is frozen from commit `081073a` (specification, RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from run signoff-7 (commit `2f7b89f`, `make signoff` from a clean
checkout, cell views of revision 0.1.4), whose sign-off figures are recorded
in `runs/signoff.csv`. Runs signoff-9 and signoff-10 (commits `1fb4162` and
`4314d36`, release 1.3, `make signoff` from a clean checkout) gave the same
figure for every row, on the base and on the ECO database, as
`runs/signoff-9.rst` lists; the ECO's own
figures (new paths, spares, mask layers) are in the Release 1.3 section. Records of the runs that decided something are in
`runs/`. Timing is signoff's, on extracted parasitics with 5% derates, one
corner per session.

| target | limit | measured | source |
|---|---|---|---|
| core clock, partition, setup at slow (1.08 V, 125 C) | 7.142 ns | +0.738 ns slack | signoff, crb_part |
| partition hold, fast corner | 0 ns | +0.021 ns slack | signoff, crb_part |
| top setup, slow, functional | 0 ns | +0.054 ns slack | signoff, crb_top |
| top hold, fast, functional and shift | 0 ns | +0.024 and +0.020 ns slack | signoff, crb_top |
| row time with 64 write-backs | 288 cycles | 288 | bench `workload` |
| latency, column pair to pixels | 13 cycles, equal in all partitions | 9 | bench `workload` |
| partition cells (planned 17,000) | | 10,763 synthesized | signoff, crb_part |
| top cells (planned 11,000) | | 4,338 synthesized | signoff, crb_top |
| partition utilization | 52% | 45.9% placed with the spares (floorplan check), 54.5% final (235,948 um2 of cells over 432,631 um2) | `make crb_part-check`, signoff |
| partition outline | at most 770,000 um2 | 952.8 x 801.36 um (763,536 um2) | signoff, crb_part |
| block outline | about 4:1, at most 3,860,000 um2 | 3905.04 x 979.02 um (3.99:1, 3,823,112 um2) | signoff, crb_top |
| channels between partitions | 40 um | 30 um | floorplan |
| IR drop per rail, partition and top | 1.5% each (half of 3%) | 0.032% and 0.110% | signoff |
| coverage, lines and branches | 90% | 100% and 100%, both levels | signoff |
| mutants, all and control | 85% and 70% | partition 100% and 90%, top 100% and 85% (own bench alone, as at a release, run release-5: 96.7% and 90%, 100% and 80%) | signoff |
| DRC, LVS, antenna | 0 | 0, clean, 0 at both levels (top DRC 1,576 s) | signoff |
| core insertion delay | 5.1 ns | 4.082 ns slow, 1.788 ns fast | `make measure-clock` |
| core skew in each partition | 0.6 ns | 0.421 ns slow, 0.213 ns fast | `make measure-clock` |
| core skew block-wide | 0.8 ns | 0.466 ns slow, 0.224 ns fast | `make measure-clock` |
| worst clock transition, top and partition | 0.64 ns (clock plan) | 0.250 and 0.213 ns slow, 0.168 and 0.164 ns fast | `make measure-clock` |
| tap arrivals (hand-off figure) | within 0.2 ns | 2.222 to 2.272 ns slow (spread 0.050), 0.931 to 0.945 ns fast (spread 0.013) | `make measure-clock` |
| flat timing across both levels, both modes | 0 ns | setup +0.019 ns, hold +0.004 ns (worst of slow and fast) | `make measure-flat` |
| idle power with all regions gated (hand-off figure) | 15% of full load | 10.9% (13.87 of 127.09 mW, typical corner) | `make measure-power` |
| Liberty views against flat timing, read as late and early pairs | 30 ps, and pessimistic beyond 10 ps | every pair within 5 ps, largest optimism 5 ps (top output max) | `make measure-views-check` |
| scan shift, every chain | pass | partition 2 chains and 1,501 flops, top 8 chains and 7,454 flops, pass, broken chain caught | `make scan-shift` |
| four-state reset check | no unknown control output | RTL and laid-out netlists pass, 25 signals | `make measure-reset*` |

The top's own sign-off reads the partition through its late Liberty view
alone (the sign-off command takes one view per corner for a hardened block),
so its hold at the partitions' outputs is optimistic by the early and late
clock difference; this is the `tool:` row of `signoff/pending`, and flat
timing of both levels stands in for it. The power figures rest on the
typical corner. Both are estimates in that sense. The flat scripts read both
levels' own netlists and parasitics.

## Release 1.3

Release 1.3 is a metal-only functional ECO of the top on the release 1.2
layout: an AXI4-Lite access to an address that holds no register completes
with SLVERR, and `ID` reads 0x43524202, whose bits [7:0] are the layout
revision (*Freeland-CRB specification*, section "Release 1.3", and the
interface notes, section "Changes in release 1.3"). The partition does not
change. The ECO is built as a late fix on a taped-out block: from the spares
already placed, in the top's metal and via layers alone, on the release 1.2
final database.

- The frozen design's RTL, model, bench and scripts stay as they are, so that
  make rebuilds the release 1.2 databases. The RTL, bench and bench-run
  changes are patches in `eco/` that `make eco-sources` applies to a copy in
  `build/eco/src`. `make eco-synth` synthesizes the patched RTL with the top's
  own synthesis.
- Before the ECO stage, `make eco-base-check` holds the rebuilt netlists and
  abstracts of both levels to the release 1.2 hand-off manifest
  (`runs/handoff-manifest.txt`); `make eco-base-check-bad` shows it failing on
  an edited abstract, a missing netlist and a missing manifest line.
- The patch is written in gates against the release 1.2 final netlist
  (`eco/crb_top_patch.txt`, explained in *Top floorplan*, section "Metal
  ECO"). `make crb_top-eco` checks every spare, applies the patch and routes
  the changed nets incrementally with every other wire held
  (`flow/crb_top/eco.tcl`, `flow/crb_top/eco_route.py`); `make eco-spares-bad`
  shows it refusing a spare that is in use and one of the wrong cell.
- The ECO has its own sign-off configuration, `signoff/crb_top_eco.toml`,
  generated from `signoff/crb_top.toml` (`make eco-config-check`), with the
  top's locked limits, a `[frozen]` table on the base's final database (ports,
  pins, pin order, outline, placement, base layers, clock tree) and goals of
  zero cells added, removed, moved and resized.

| level | `signoff run --record` in `make signoff` from a clean build (run signoff-10) | `signoff run --release` on the same databases (run release-8) |
|---|---|---|
| `crb_part` | SIGNOFF PASS (28 passed), final database byte for byte release 1.2's | SIGNOFF PASS (29 passed, record included) |
| `crb_top` (the base, unchanged) | SIGNOFF PASS (29 passed), final database byte for byte release 1.2's | SIGNOFF PASS (30 passed, record included) |
| `crb_top_eco` | SIGNOFF PASS (30 passed; equivalence, RTL, frozen and goals included), both modes, three corners | SIGNOFF PASS (31 passed, record included) |

Runs signoff-9 and signoff-10 ran in a clone with no specification lock
beside it, so `lock` is N/A there; `signoff lock` in the checkout passes.
Run signoff-9 (commit `1fb4162`) and its release runs (release-7) gave the
same verdicts and counts. The development run
eco-1 (commit `f2a2912`, on the release 1.2 databases of a working build)
came first, with `lock` compared (31 passed for `crb_top_eco`), and its
release runs (release-6) passed as well (`runs/eco-1.rst`). Every figure
below came out the same in all three runs.

Frozen figures of the ECO configuration (runs eco-1, signoff-9 and signoff-10): cells added, removed,
moved and resized all 0; 42 nets rerouted. Of the 34 nets that the stage
routes, 32 came out different from the base, and 10 nets left with their
driver alone lost their wire (the 9 used spares' ties and the output of the
delay cell `hold3808`). Every other net keeps its wire exactly.

Spares used: 9 of 91, in clusters x0y5 (the two responses: 2 nor2, 1 mux2,
1 inv, 1 a21oi) and `u_regs` (the `ID` bits: 1 nand2, 2 inv, 1 nor2), chosen
by slack on the extracted base (`make eco-candidates`); region x0y5 keeps 8
spares and region x1y5 35.

New paths, worst slack on the ECO's sign-off parasitics (`make eco-paths`,
runs eco-1, signoff-9 and signoff-10), in ns:

| register | setup, slow, func | hold, fast, func | hold, fast, shift |
|---|---|---|---|
| `s_axi_bresp[1]` | +0.346 | +0.414 | +0.371 |
| `s_axi_rresp[1]` | +1.247 | +0.322 | +0.279 |
| `s_axi_rdata[0]` | +0.130 | +0.468 | +0.467 |
| `s_axi_rdata[1]` | +0.226 | +0.349 | +0.305 |

Setup in shift mode has 25.9 ns or more. The worst is the AXI4-Lite input
path `s_axi_araddr[13]` to `s_axi_rdata[0]`, against its 7.8 ns budget on
`clk_cfg`.

Mask layers that differ from release 1.2 (`make eco-layers`, a
layer-by-layer XOR of the two GDS files): Metal1 to Metal5 and Via1 to Via4.
Every base layer, TopVia1 and TopMetal1 are unchanged.

Hand-off figures of the ECO's database (runs eco-1, signoff-9 and signoff-10): tap arrivals 2.266,
2.272, 2.230 and 2.222 ns at slow (spread 0.050 ns) and 0.945, 0.944, 0.932
and 0.931 ns at fast (spread 0.013 ns), unchanged, since no clock net was
touched; idle power 10.9% of full load (13.87 of 127.09 mW, typical
corner), unchanged; flat timing setup +0.019 ns and hold
+0.004 ns, unchanged. `runs/eco-1.rst` and `runs/signoff-9.rst` compare every
figure of the table above with release 1.2. Every project script passed on the ECO database
(`make eco-scripts`), and the ECO's hand-off (`make eco-handoff`, top from the
ECO database, partition from release 1.2) passed `make eco-handoff-sdc-check`
in every path group; its manifests are kept as
`runs/handoff-manifest-eco-3.txt` (run signoff-10, the release's hand-off),
`runs/handoff-manifest-eco-2.txt` (run signoff-9) and
`runs/handoff-manifest-eco-1.txt` (run eco-1); the dateless digests of every
GDS and SPEF are the same in all three.

The ECO database repeats byte for byte since commit `4314d36`: before it, the
stage took the changed nets' wires off in the order of the objects' memory
addresses, and two stages on one build wrote databases that differed in 2.8
million bytes, with the same DEF and GDS (`runs/signoff-9.rst`). Two stages
of `4314d36` on a copy of signoff-9's build and the clean run signoff-10
wrote the same database, whose layout is that of signoff-9.

The bench adds the run `unmapped` (`eco/crb_designs.patch`, described in
*Testbench*, section "Release 1.3 tests"): reads and writes at each bound of
each unmapped range and at random unmapped addresses, in idle, while BIST
runs, beside a coefficient access, on both channels in one cycle, in
calibrating rows, during a core reset alone and in the first cycles after
each reset, and the `ID` value. On the release 1.2 RTL it fails with 999
errors in all eight of its parts, and the run `reset` fails its address
checks; on the patched RTL all 12 runs pass, with 100% of lines and branches
and the mutant bars held (30 of 30, 17 of 20 in control logic). CI applies
the patches and runs the ECO configuration's bench, coverage and mutants
(`make eco-bench eco-mutants`) beside those of both levels.

Still open:

- The strict antenna check finds one gate at a cumulative metal ratio of
  200.4 (limit 200, marginal up to 220) in every GDS: an input gate of the
  partition's coefficient memory `u_odd_coefficients.u_macro` at its pin
  `A_DIN[31]`, in the partition's own layout, which release 1.3 does not
  change (*Top floorplan*, section "Antennas"). It stands as marginal.
- The ECO's nets are routed with every other wire held as a special wire,
  because the router in place stopped on pins without access point
  (DRT-1231) however it was set up. Held wires hid some of the base's
  geometry from the router's pin access, so 13 neighbours are listed by hand
  (`eco/crb_top_neighbours.txt`, each with the check that found it) and
  routed again; a change of the patch can need the list extended.
- Two long nets to spare inputs route on Metal2 and Metal3 alone
  (`eco/crb_top_lower.txt`), because layer jumps did not clear their antenna
  ratio.
- The candidate timing reckons wire capacitance only, and it was up to
  0.25 ns optimistic on the routed patch; every new path still meets its
  budget, the worst by +0.130 ns.
- The interface notes do not say what `s_axi_bresp`, `s_axi_rresp` and
  `s_axi_rdata` hold while their valid is low. The release 1.3 register file
  holds them at OKAY and 0 then: `make eco-response-proof` proves it on the
  patched RTL (*Mutant proofs*, section "Release 1.3 responses"), and its bad
  case fails on a copy that keeps its read response. The bench does not check
  these pins outside valid.
- The `tool:` row stays: signoff 1.6d still takes one Liberty view per corner
  for a hardened block (`[[macro]] lib`). Retried on the top's placement of
  run signoff-9 with `--early` and an output folder of its own: a list of
  the late and early views under a corner of `lib` passes `signoff
  validate` but stops the run (the timing checks end with a TypeError, a
  list where a path is due); the early view as the corner's `extra_lib` is
  read as a second plain Liberty of the same cell beside the late one
  (`read_liberty` on each, the early first), not as the early half of a
  pair, so it cannot time hold on the early arcs and setup on the late.
- The items still open from release 1.2 below (thin margins, block-wide skew,
  the untraced IR and power rises, the reset bound, top mutant 102, the
  locked cell limits twice the requirements' estimates) are unchanged.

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
| `make ci` | model tests, case check, bench and mutants, the mutant proofs with their bad cases, the ECO configuration's check, bench and mutants and the response proof with its bad case, the partition flow through placement with the early sign-off and the floorplan and scan check, the kit-views check and the strict antenna check's bad case, the top's synthesis with its early sign-off |
| `make kit-views-check`, `make kit-views-check-bad` | every cell view that the flows and the sign-off configurations name is the kit's, revision 0.1.4; the bad target runs it on copies that name the platform folder |
| `make crb_part-final`, `make crb_top-final` | each level to GDS, stage by stage under `build/` |
| `make mutant-proofs`, `make mutant-proofs-bad` | the equivalence proofs of the surviving mutants (about 30 seconds), and the same proofs on caught mutants, which must fail |
| `make signoff` | both levels from a clean build to GDS and the release 1.3 ECO on them, then the three sign-off runs beside the project's own scripts, the ECO's scripts, hand-offs and checks, and the bad cases (run signoff-7 took 1 h 51 min for release 1.2; the ECO steps of run eco-1 took about an hour more) |
| `make measure-views-check`, `make measure-part-pins` | every Liberty view pair (late and early) against flat timing per level, mode and corner, and the top's partition pin edges against the partition views' bounds; each has a `-bad` target |
| `make early-liberty` | the build copies of the kit's cell Liberty, every capacitance range at its lower end, from which the early views are written (nothing of the kit is committed) |
| `make part-edges` | writes the partition views' edge bounds (`flow/crb_top/part_edges.tcl`) from the top's final database |
| `make pictures` | the layout pictures in `runs/` from the final GDS of both levels |
| `make handoff` | the hand-off views of both levels (GDS, LEF, late and early Liberty per corner, netlist, SPEF, SDC per mode and corner) under `build/handoff/` |
| `make handoff-sdc-check` | times every level, mode and corner from the hand-off files in plain OpenSTA against the sign-off run's slacks; `make handoff-sdc-check-bad` feeds it broken copies |
| `make eco-sources`, `make eco-synth` | the release 1.3 patches in `eco/` applied to a copy of the RTL, bench, model and design description in `build/eco/src`, and that RTL through the top's synthesis |
| `make eco-bench`, `make eco-mutants`, `make eco-config-check` | the ECO configuration's bench with coverage and its mutants (both in CI), and the check that `signoff/crb_top_eco.toml` is what `scripts/eco/eco_config.py` writes from the top's configuration |
| `make eco-base-check` | the rebuilt netlists and abstracts of both levels against the release 1.2 hand-off manifest; `-bad` plants three faults |
| `make eco-candidates` | every candidate spare assignment timed on the extracted base |
| `make crb_top-eco` | the ECO stage: base check, patch, routing of the changed nets, final report and GDS, into `build/crb_top/eco.odb` and `eco.gds`; `make eco-spares-bad` must see it refuse used and wrong spares |
| `make eco-paths`, `make eco-layers` | the new paths' slacks on the ECO's sign-off parasitics, and the layer-by-layer GDS comparison with the base |
| `make eco-scripts`, `make eco-handoff` | every project script on the ECO database, and the hand-off with the top's files from it, under `build/handoff-eco/` |
| `make eco-response-proof` | the proof that the release 1.3 register file answers OKAY, with read data 0, whenever a response's valid is low; `-bad` must fail on a copy that keeps its read response |
| `make antenna-strict` | the kit's antenna deck made strict (a diode counts at a layer only where that layer or a lower one joins it to the gate) on the final GDS of both levels and the ECO's GDS, about 12 minutes; `-bad` must see the kit's deck pass and the strict deck fail a gate joined to its diode through Metal2 |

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
