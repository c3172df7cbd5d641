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

**Status: not signed off.** The partition `crb_part` gives SIGNOFF PASS (run
final-3). The top `crb_top` has not passed a whole sign-off run yet, so the
block is not signed off. Every open item is listed in `signoff/pending` with
its figure.

The RTL is frozen from commit `081073a` (specification, RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from commit `HEAD` of this file's history at the runs named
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
| top and block figures | | see below | |

TOP_FIGURES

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

`build/` can be a link to a scratch folder. A flow stage is rebuilt when the
content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/design_review.rst`: the review table and what covers each finding
- `doc/floorplan.rst`: outline, macros, pins, grid and port budgets of the partition
- `runs/`: the table of runs and a record of each run that decided something
