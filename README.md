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

**Status: not signed off.** The partition `crb_part` gives SIGNOFF PASS (runs
final-3 and final-4). The top `crb_top` went through a whole sign-off run
(top-final-3) with misses: hold in shift mode at one reset input (-0.050 ns),
slew and capacitance at seven pins, two undecided register proofs and the
partition scan inputs that sign-off cannot list as inserted. Measured across
both levels, block-wide clock skew is 1.209 ns against 0.8 and flat timing has
hold misses at the partition boundary. Every open item is listed in
`signoff/pending` with its figure. Two of the top's rows start with `tool:`:
sign-off compares the partitions' `scan_in` pins with the RTL but cannot list
them as inserted after scan stitching, so the flat scan shift simulation
(`make crb_top-scan-shift`) stands in for them, and it passes.

The RTL is frozen from commit `081073a` (specification, RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named, built from the commit that last changed this table
(records in `runs/`). Partition timing is signoff's, on extracted parasitics
with 5% derates, one corner per session.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition, setup at slow (1.08 V, 125 C) | 7.142 ns | +0.693 ns slack | final-3 |
| partition hold, fast corner | 0 ns | +0.001 ns slack | final-3 |
| row time with 64 write-backs | 288 cycles | 288 | bench `workload` |
| latency, column pair to pixels | 13 cycles, equal in all partitions | 9 | bench `workload` |
| partition cells (planned 17,000) | | 10,763 synthesized | synth-3 |
| partition utilization | 52% | 52.7% | final-3, floorplan check |
| partition outline | | 952.8 x 801.36 um | final-3 |
| channels between partitions | 40 um | 30 um | floorplan |
| partition IR drop per rail | 1.5% (half of 3%) | 0.027% | final-3 |
| coverage, lines and branches | 90% | 100% and 100% | final-3 |
| mutants, all and control | 85% and 70% | 96.7% and 90% | final-3 |
| partition DRC, LVS, antenna | 0 | 0, clean, 0 | final-3 |
| top setup, slow, functional | 0 ns | +0.293 ns slack | top-final-3 |
| top hold, fast, functional | 0 ns | +0.089 ns slack | top-final-3 |
| top hold, shift mode | 0 ns | -0.050 ns (one reset input) | top-final-3 |
| top cells (planned 11,000) | | 4,338 synthesized | top-final-3 |
| block outline | about 4:1 | 3905.04 x 979.02 um (3.99:1) | top-final-3 |
| top IR drop per rail | 1.5% (half of 3%) | 0.098% | top-final-3 |
| core insertion delay | 5.1 ns | 4.512 ns | top-final-3, `make measure-clock` |
| core skew in each partition | 0.6 ns | 0.359 ns | top-final-3, `make measure-clock` |
| core skew block-wide | 0.8 ns | **1.209 ns** (open) | top-final-3, `make measure-clock` |
| tap arrivals (hand-off figure) | within 0.2 ns | 2.596 to 2.633 ns, spread 0.037 ns | top-final-3, `make measure-clock` |
| idle power with all regions gated (hand-off figure) | 15% of full load | 10.8% (13.46 of 124.50 mW, typical corner) | CTS databases of both levels, `make measure-power`; the run on the final databases had not finished at this commit |
| flat timing across both levels | 0 ns | **hold -0.434 ns, setup -0.096 ns** (open) | top-final-3, `make measure-flat` |
| scan shift, every chain | pass | 8 chains, 7,454 flops, pass | top-final-3, `make crb_top-scan-shift` |
| four-state reset check | no unknown control output | RTL and synthesized pass; laid-out **fails** on `scan_out` (open) | `make measure-reset*` |
| top DRC and LVS | clean | DRC clean (1,590 s), LVS clean | top-final-3 |

Figures that rest on the partition's Liberty view or on a typical-only SRAM
model (the top's timing, power at the typical corner) are estimates in that
sense; the flat scripts read both levels' own netlists and parasitics.

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command,
required: only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Icarus Verilog, Verilator,
KLayout and Python 3 with pytest. The kit is ihp-sg13g2 in `PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, case check, bench and mutants, the partition flow through placement with the early sign-off and the floorplan and scan check, the top's synthesis with its early sign-off |
| `make crb_part-final`, `make crb_top-final` | each level to GDS, stage by stage under `build/` |
| `make signoff` | both levels from a clean checkout to GDS, then every sign-off check and the project's own measurement scripts |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/handoff/` |

`make signoff` has not yet been run as a whole from a clean checkout. Its
stages and checks were run one at a time for the figures below.

`build/` can be a link to a scratch folder. A flow stage is rebuilt when the
content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: the review table and what covers each finding
- `doc/floorplan.rst`: outline, macros, pins, grid and port budgets of the partition
- `runs/`: the table of runs and a record of each run that decided something
