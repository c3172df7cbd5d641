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

Both pictures are generated from the final GDS of run signoff-5 by `make pictures`
(`scripts/pictures/layout_png.py`).

**Status: release 1.1 is signed off.**
Run signoff-5, `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit
`082b5b3` with an empty build folder, gave SIGNOFF PASS for the partition
`crb_part` and for the top `crb_top`, in both modes (`func` and `shift`) at the
slow, typical and fast corners, and every project script passed. The table
below gives its figures, and Release 1.1 gives its release run. Release 1.0
(commit `91aef28`, run signoff-2) stays in history and is described at the
end.

The RTL is frozen from commit `081073a` (specification, RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from run signoff-5 (commit `082b5b3`, `make signoff` from a clean
checkout), whose sign-off figures are recorded in `runs/signoff.csv`. Records
of the runs that decided something are in `runs/`. Timing is signoff's, on
extracted parasitics with 5% derates, one corner per session.

| target | limit | measured | source |
|---|---|---|---|
| core clock, partition, setup at slow (1.08 V, 125 C) | 7.142 ns | +0.681 ns slack | signoff, crb_part |
| partition hold, fast corner | 0 ns | +0.021 ns slack | signoff, crb_part |
| top setup, slow, functional | 0 ns | +0.305 ns slack | signoff, crb_top |
| top hold, fast, functional and shift | 0 ns | +0.068 and +0.068 ns slack | signoff, crb_top |
| row time with 64 write-backs | 288 cycles | 288 | bench `workload` |
| latency, column pair to pixels | 13 cycles, equal in all partitions | 9 | bench `workload` |
| partition cells (planned 17,000) | | 10,763 synthesized | signoff, crb_part |
| top cells (planned 11,000) | | 4,338 synthesized | signoff, crb_top |
| partition utilization | 52% | 45.9% placed with the spares (floorplan check), 54.3% final (234,938 um2 of cells over 432,631 um2) | `make crb_part-check`, signoff |
| partition outline | at most 770,000 um2 | 952.8 x 801.36 um (763,536 um2) | signoff, crb_part |
| block outline | about 4:1, at most 3,860,000 um2 | 3905.04 x 979.02 um (3.99:1, 3,823,112 um2) | signoff, crb_top |
| channels between partitions | 40 um | 30 um | floorplan |
| IR drop per rail, partition and top | 1.5% each (half of 3%) | 0.030% and 0.091% | signoff |
| coverage, lines and branches | 90% | 100% and 100%, both levels | signoff |
| mutants, all and control | 85% and 70% | partition 100% and 90%, top 100% and 85% (own bench alone, as at a release: 96.7% and 90%, 100% and 80%) | signoff |
| DRC, LVS, antenna | 0 | 0, clean, 0 at both levels (top DRC 2,014 s) | signoff |
| core insertion delay | 5.1 ns | 4.197 ns slow, 1.741 ns fast | `make measure-clock` |
| core skew in each partition | 0.6 ns | 0.348 ns slow, 0.192 ns fast | `make measure-clock` |
| core skew block-wide | 0.8 ns | 0.575 ns slow, 0.207 ns fast | `make measure-clock` |
| tap arrivals (hand-off figure) | within 0.2 ns | 2.231 to 2.241 ns slow (spread 0.010), 0.922 to 0.926 ns fast (spread 0.005) | `make measure-clock` |
| flat timing across both levels, both modes | 0 ns | setup +0.333 ns, hold +0.022 ns (worst of slow and fast) | `make measure-flat` |
| idle power with all regions gated (hand-off figure) | 15% of full load | 11.3% (14.11 of 124.74 mW, typical corner) | `make measure-power` |
| Liberty views against flat timing | 30 ps, and pessimistic beyond 10 ps | every view and corner within 30 ps; pessimistic but for the partition's earliest outputs (0.019 ns, open in `signoff/pending`) | `make measure-views-check` |
| scan shift, every chain | pass | partition 2 chains, top 8 chains and 7,454 flops, pass; broken chain caught | `make scan-shift` |
| four-state reset check | no unknown control output | RTL and laid-out netlists pass, 25 signals | `make measure-reset*` |

The top's own sign-off reads the partition through its Liberty view, and the
power figures rest on the typical corner, so both are estimates in that
sense. The flat scripts read both levels' own netlists and parasitics.

## Release 1.1

Release 1.1 is commit `082b5b3` as built by run signoff-5
(`runs/signoff-5.rst`, which compares every figure of the table above with
release 1.0 and explains each change of more than 2% or 20 ps).

| level | `signoff run` (run signoff-5) | `signoff run --release` on the same databases (run release-3) |
|---|---|---|
| `crb_part` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, record included) |
| `crb_top` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, record included) |

Hand-off figures, from the final databases of run signoff-5:

- tap arrivals of `u_part0` to `u_part3`: 2.241, 2.231, 2.237 and 2.233 ns at
  slow (spread 0.010 ns), 0.926, 0.923, 0.926 and 0.922 ns at fast (spread
  0.005 ns), against 0.2 ns (`make measure-clock`);
- idle standard-cell power with every region gated: 11.3% of full load
  (14.11 of 124.74 mW, typical corner), against 15%
  (`make measure-power`).

The same run built the hand-off (`make handoff`, listed with hashes in
`runs/handoff-manifest.txt`), and on the same databases
`make handoff-sdc-check` matched the sign-off run's worst slack of every path
group at every level, mode and corner to 0.1 ps, `make measure-views-check`
passed every view at every corner, and `make measure-part-pins` found every
partition pin edge inside the views' bounds. The bad cases of these three
checks and of the spare check failed as they must.

What changed since release 1.0 (`doc/design_review.rst`, rows H1 to H5):

- Timing views. The top's Liberty views are written per mode (`func` and
  `shift`) from flat timing of both levels' netlists and parasitics, and
  `make measure-views-check` requires every view to agree with flat timing
  within 30 ps and to differ only on the pessimistic side, with 10 ps left
  for table interpolation. The partition's views, which the top's own flow
  and sign-off read, are written with the slowest and fastest edge that the
  top delivers at each pin and hold a 0.6 ns maximum transition on every
  data pin, and `make measure-part-pins` checks the final top against those
  bounds (`runs/views-2.rst`). View minus flat timing, worst bit of each
  class, run signoff-5, in ns:

  | view | output max | output min | input setup and hold |
  |---|---|---|---|
  | `crb_part`, slow, typical, fast | -0.003, -0.003, -0.002 | 0.019, 0.015, 0.012 (open) | 0.000 |
  | `crb_top` func and shift, slow, typical, fast | -0.004, -0.004, -0.005 | 0.004, 0.002, -0.004 | 0.000 |

- RC corners. signoff reads the nominal extraction with the capacitance
  scaled by 1.12 at slow and 0.88 at fast. The top's repairs, the flat
  scripts and both levels' views now use the same corners.
- The top's setup repair (row H5). The flow constraints take no setup paths
  from `scan_en` (sign-off holds it constant; hold repair still sees its
  paths), and the top's repairs give Metal5 the capacitance that extraction
  reads (0.221 fF/um, against the platform's 0.086). Without them the
  AXI4-Lite address paths missed setup at slow by 0.392 ns (run signoff-3)
  and 0.33 ns (run signoff-4).
- Hand-off SDC. One SDC per level, mode and corner reads in plain OpenSTA
  from the hand-off folder alone, and `make handoff-sdc-check` holds it to
  the sign-off slacks of every path group.
- Spare cells. 182 spares in 14 clusters over the partition's 12 regions,
  and 91 in 7 clusters along the top's strip, with tied inputs and open
  outputs, off the scan chains and the clock tree (floorplan notes). The
  floorplan and scan check counts them per region.
- Surviving mutants. Partition mutants 101 and 110 and top mutants 93 and
  110 are proved equivalent at their units' ports by k-induction
  (`make mutant-proofs`, run mutants-1, in CI). Top mutant 102 has no test
  and no proof.

Still open:

- the cell Liberty revision: sign-off and the flow read the platform copy of
  the kit's cell Liberty (0.1.3), while `PDK_ROOT` holds 0.1.4. The hand-off
  check with 0.1.4 on the databases of run signoff-5 (run kit-lib-1) moved
  worst slacks by up to 127 ps, and the partition's hold at fast fell to
  -0.007 ns in both modes; the top's own cells kept hold at +0.034 ns, read
  through the partition view written with 0.1.3. The chip must time the
  block with 0.1.3 until the block is signed off again with 0.1.4;
- the partition view's earliest outputs read up to 0.019 ns later than flat
  timing (one clock-to-output arc per output, written at the slowest clock
  edge), listed in `signoff/pending`; flat timing of both levels covers the
  top's hold;
- the reset bound of 5.0 ns, which no Liberty view can carry, so the chip's
  timing must keep it from the hand-off SDC;
- top mutant 102 survives the bench and has no proof, for the reason given
  in *Testbench*, section "Surviving mutants". Partition mutants 101 and 110
  and top mutants 93 and 110 also survive the bench but are proved
  equivalent; signoff does not read these proofs and still lists them. The
  BIST fault runs count only outside a release, since signoff leaves extra
  benches out there;
- the block-wide skew at slow rose to 0.575 ns (limit 0.8), driven by the
  output stage's clock gate, a size-1 cell that drives the wire to its
  tree's root (`runs/signoff-5.rst`);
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
SymbiYosys with Yices, Tcl, KLayout and Python 3 with pytest. The kit is ihp-sg13g2 in `PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, case check, bench and mutants, the mutant proofs with their bad cases, the partition flow through placement with the early sign-off and the floorplan and scan check, the top's synthesis with its early sign-off |
| `make crb_part-final`, `make crb_top-final` | each level to GDS, stage by stage under `build/` |
| `make mutant-proofs`, `make mutant-proofs-bad` | the equivalence proofs of the surviving mutants (about 30 seconds), and the same proofs on caught mutants, which must fail |
| `make signoff` | both levels from a clean build to GDS, then both sign-off runs beside the project's own scripts, the hand-off files with their SDC check and the view checks' bad cases (about 2.5 hours on this machine; run signoff-5 took 2 h 28 min) |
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
