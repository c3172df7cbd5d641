# Freeland-CRB

Freeland-CRB is the column readout back end of a 2048 x 1088 stacked
machine-vision sensor on IHP SG13G2. It turns the raw 13-bit redundant SAR
decisions of each column into 12-bit pixels with per-column coefficients,
removes the reset level and the dither, applies offset and gain, trims the
three most significant weights with a background sign-sign LMS loop, and sends
eight pixels per cycle with a CRC-16 at the end of every line. The block has
two levels: the partition `crb_part` (512 columns, two 256x64 single-port and
two 256x16 two-port SRAMs), hardened once and placed four times, and the top
`crb_top` with the row sequencer, the AXI4-Lite register file, the clock trunk
and the output stage.

![Partition layout](runs/crb_part.png)

![Block layout](runs/crb_top.png)

Both pictures are generated from the final GDS of run signoff-2 by `make pictures`
(`scripts/pictures/layout_png.py`).

**Status: release 1.0 is signed off; release 1.1 is not yet.**
Run signoff-2, `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit
`91aef28` with an empty build folder, gave SIGNOFF PASS for the partition
`crb_part` and for the top `crb_top`, in both modes (`func` and `shift`) at the
slow, typical and fast corners, and every project script passed. The table
below gives its figures. Run signoff-3, the same command at commit `8a6f2ac`
with the changes of release 1.1, gave SIGNOFF PASS for `crb_part` but missed
the top's setup at slow by 0.392 ns (see Release 1.1).

The RTL is frozen from commit `081073a` (specification, RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from run signoff-2 (commit `91aef28`, `make signoff` from a clean
checkout), whose sign-off figures are recorded in `runs/signoff.csv`. Records
of the runs that decided something are in `runs/`. Timing is signoff's, on
extracted parasitics with 5% derates, one corner per session.

| target | limit | measured | source |
|---|---|---|---|
| core clock, partition, setup at slow (1.08 V, 125 C) | 7.142 ns | +0.701 ns slack | signoff, crb_part |
| partition hold, fast corner | 0 ns | +0.022 ns slack | signoff, crb_part |
| top setup, slow, functional | 0 ns | +0.302 ns slack | signoff, crb_top |
| top hold, fast, functional and shift | 0 ns | +0.060 and +0.035 ns slack | signoff, crb_top |
| row time with 64 write-backs | 288 cycles | 288 | bench `workload` |
| latency, column pair to pixels | 13 cycles, equal in all partitions | 9 | bench `workload` |
| partition cells (planned 17,000) | | 10,763 synthesized | signoff, crb_part |
| top cells (planned 11,000) | | 4,338 synthesized | signoff, crb_top |
| partition utilization | 52% | 45.0% placed (floorplan check), 53.2% final (230,365 um2 of cells over 432,631 um2) | `make crb_part-check`, signoff |
| partition outline | at most 770,000 um2 | 952.8 x 801.36 um (763,536 um2) | signoff, crb_part |
| block outline | about 4:1, at most 3,860,000 um2 | 3905.04 x 979.02 um (3.99:1, 3,823,112 um2) | signoff, crb_top |
| channels between partitions | 40 um | 30 um | floorplan |
| IR drop per rail, partition and top | 1.5% each (half of 3%) | 0.033% and 0.091% | signoff |
| coverage, lines and branches | 90% | 100% and 100%, both levels | signoff |
| mutants, all and control | 85% and 70% | partition 100% and 90%, top 100% and 85% (own bench alone, as at a release: 96.7% and 90%, 100% and 80%) | signoff |
| DRC, LVS, antenna | 0 | 0, clean, 0 at both levels (top DRC 1,735 s) | signoff |
| core insertion delay | 5.1 ns | 3.883 ns slow, 1.767 ns fast | `make measure-clock` |
| core skew in each partition | 0.6 ns | 0.308 ns slow, 0.173 ns fast | `make measure-clock` |
| core skew block-wide | 0.8 ns | 0.337 ns slow, 0.183 ns fast | `make measure-clock` |
| tap arrivals (hand-off figure) | within 0.2 ns | 2.177 to 2.189 ns slow (spread 0.012), 0.964 to 0.971 ns fast (spread 0.007) | `make measure-clock` |
| flat timing across both levels, both modes | 0 ns | setup +0.491 ns, hold +0.024 ns (worst of slow and fast) | `make measure-flat` |
| idle power with all regions gated (hand-off figure) | 15% of full load | 11.5% (14.46 of 125.46 mW, typical corner) | `make measure-power` |
| Liberty views against flat timing | 30 ps | partition 3 ps at every corner; top: see below | `make measure-views-check` |
| scan shift, every chain | pass | partition 2 chains, top 8 chains and 7,454 flops, pass; broken chain caught | `make scan-shift` |
| four-state reset check | no unknown control output | RTL and laid-out netlists pass, 25 signals | `make measure-reset*` |

The top's own sign-off reads the partition through its Liberty view, and the
power figures rest on the typical corner, so both are estimates in that
sense. The flat scripts read both levels' own netlists and parasitics.

## Release 1.1 (not signed off)

Release 1.1 carries the changes below, and was built once from a clean clone
in run signoff-3 (commit `8a6f2ac`, `runs/signoff-3.rst`). That run did not
sign off, so release 1.1 has no verdict yet.

| level | `signoff run` (run signoff-3) |
|---|---|
| `crb_part` | SIGNOFF PASS (28 passed) |
| `crb_top` | SIGNOFF FAIL: setup at slow -0.392 ns on 12 AXI4-Lite input paths (`s_axi_awaddr[11]` to `u_regs.request_column[4]`); every other check passed |

What changed since release 1.0 (`doc/design_review.rst`, rows H1 to H4):

- Timing views. The top's Liberty views are written per mode (`func` and
  `shift`) from flat timing of both levels' netlists and parasitics, and
  `make measure-views-check` requires every view to agree with flat timing
  within 30 ps and to differ only on the pessimistic side, with 10 ps left
  for table interpolation. The partition's views, which the top's own flow
  and sign-off read, are written with the slowest and fastest edge that the
  top delivers at each pin and hold a 0.6 ns maximum transition on every
  data pin, and `make measure-part-pins` checks the final top against those
  bounds (`runs/views-2.rst`).
- RC corners. signoff reads the nominal extraction with the capacitance
  scaled by 1.12 at slow and 0.88 at fast. The top's repairs, the flat
  scripts and both levels' views now use the same corners.
- Hand-off SDC. One SDC per level, mode and corner reads in plain OpenSTA
  from the hand-off folder alone, and `make handoff-sdc-check` holds it to
  the sign-off slacks of every path group (runs handoff-sdc-1 and
  signoff-3).
- Spare cells. 182 spares in 14 clusters over the partition's 12 regions,
  and 91 in 7 clusters along the top's strip, with tied inputs and open
  outputs, off the scan chains and the clock tree (floorplan notes). The
  floorplan and scan check counts them per region.
- Surviving mutants. Partition mutants 101 and 110 and top mutants 93 and
  110 are proved equivalent at their units' ports by k-induction
  (`make mutant-proofs`, run mutants-1, in CI).

Other results of run signoff-3 (`runs/signoff-3.rst` compares every figure
of the table above with release 1.0):

- partition setup +0.681 ns, hold +0.021 ns; top hold +0.085 ns (func) and
  +0.084 ns (shift) at fast; DRC, LVS and antenna clean at both levels;
- every Liberty view agrees with flat timing within 30 ps, and only on the
  pessimistic side beyond 10 ps, except the partition view's earliest
  outputs (up to 0.019 ns late, listed in `signoff/pending`); every
  partition pin edge lies inside the views' bounds
  (`make measure-views-check`, `make measure-part-pins`);
- tap arrivals 2.197 to 2.235 ns at slow (spread 0.038 ns) and 0.914 to
  0.929 ns at fast (spread 0.015 ns), block-wide skew 0.466 and 0.221 ns,
  insertion 4.054 and 1.737 ns, now read on the sign-off RC corners;
- flat timing fails the same AXI4-Lite paths (-0.392 ns) and passes
  elsewhere (hold +0.022 ns);
- scan shift, the four-state reset check, the floorplan check and the spare
  counts of both levels pass;
- idle power 11.5% of full load (14.41 mW idle, typical corner);
- `make handoff` and `make handoff-sdc-check`: every path group of every
  level, mode and corner agrees with the sign-off run's worst slack to
  0.1 ps, the failing setup of the top included; the bad cases of the
  hand-off, view and pin edge checks fail as they must.

The run ended with `make signoff: FAIL: measure-flat crb_top`.

The fix of the setup miss (commit `5e1db44`) took the top through global
routing in run fix-grt-1, where the flow repaired the same paths to
+0.256 ns. It has not been routed or signed off.

Still open:

- the top's setup miss of run signoff-3. The flow's setup repair stopped on
  scan-enable paths that sign-off never times. Commit `5e1db44` takes them
  out of the flow constraints, but no clean run has been made with it;
- the cell Liberty revision: sign-off and the flow read the platform copy of
  the kit's cell Liberty (0.1.3), while `PDK_ROOT` holds 0.1.4, with which
  the hand-off check fails by up to 121 ps and hold at fast is negative;
  the chip must time the block with 0.1.3 until the block is signed off
  again with 0.1.4;
- the partition view's earliest outputs read up to 0.019 ns later than flat
  timing (one clock-to-output arc per output, written at the slowest clock
  edge), listed in `signoff/pending`; flat timing of both levels covers the
  top's hold;
- the reset bound of 5.0 ns, which no Liberty view can carry, so the chip's
  timing must keep it from the hand-off SDC;
- top mutant 102 survives the bench and has no proof, for the reason given
  in *Testbench*, section "Surviving mutants". Partition mutants 101 and 110
  and top mutants 93 and 110 also survive the bench but are proved
  equivalent; signoff does not read these proofs and still lists all five.
  The BIST fault runs count only outside a release, since signoff leaves
  extra benches out there;
- the locked cell limits (34,000 and 22,000), which are twice the
  requirements' estimates.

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

The hand-off views are built by `make handoff` into `build/handoff/`: for
each level the GDS, the LEF abstract, Liberty at the slow, typical and fast
corners, the final netlist with its antenna diodes, SPEF for each corner from
the sign-off extraction, and an SDC for each mode and corner that names its
port reference pin and reads without the sign-off command's SDC library.
`runs/handoff-manifest.txt` lists every file with its hash, as built from the
databases of run signoff-2 in run handoff-sdc-1. `make handoff-sdc-check`
times every mode and corner from the hand-off files alone, and matched the
sign-off run's worst slack of every path group to 0.1 ps, but only with the
flow's cell Liberty (revision 0.1.3). With the kit's newer revision in
`PDK_ROOT`, hold at fast falls to -6 ps in `crb_part` and -13 ps in the top's
shift mode. `doc/integration.rst` gives these figures and is written for the
team that places the block.

The partition's views match its flat timing to 3 ps. The top's views match
the flat top to 5 ps on every port whose paths stay in the top, and differ on
ports whose paths cross a partition (up to 0.034 ns on outputs and 0.10 ns on `col_data` at slow, worst with the raw resets, whose 5.0 ns bound a Liberty arc cannot carry). The causes are in
`runs/views-1.rst`.

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command,
required: only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Icarus Verilog, Verilator,
SymbiYosys with Yices, Tcl, KLayout and Python 3 with pytest. The kit is ihp-sg13g2 in `PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, case check, bench and mutants, the mutant proofs with their bad cases, the partition flow through placement with the early sign-off and the floorplan and scan check, the top's synthesis with its early sign-off |
| `make crb_part-final`, `make crb_top-final` | each level to GDS, stage by stage under `build/` |
| `make mutant-proofs`, `make mutant-proofs-bad` | the equivalence proofs of the surviving mutants (about 30 seconds), and the same proofs on caught mutants, which must fail |
| `make signoff` | both levels from a clean build to GDS, then both sign-off runs beside the project's own scripts, the hand-off files with their SDC check and the view checks' bad cases (about 2.5 hours on this machine) |
| `make measure-views-check`, `make measure-part-pins` | every Liberty view against flat timing per level, mode and corner, and the top's partition pin edges against the partition views' bounds; each has a `-bad` target |
| `make part-edges` | writes the partition views' edge bounds (`flow/crb_top/part_edges.tcl`) from the top's final database |
| `make pictures` | the layout pictures in `runs/` from the final GDS of both levels |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner) under `build/handoff/` |
| `make handoff-sdc-check` | times every level, mode and corner from the hand-off files in plain OpenSTA against the sign-off run's slacks; `make handoff-sdc-check-bad` feeds it broken copies |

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
