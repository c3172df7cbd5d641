run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-1,crb_part,synth,,,,,,151362,10308,"first full RTL; area and cells are standard cells without the 4 SRAMs; 631 ABC buffers, 9677 cells without them; 1409 flops"
place-1,crb_part,place,-1.716,-29.253,-0.228,,,163400,,"wirelength-driven global placement; setup at slow, hold at fast with ideal clocks"
place-2,crb_part,place,0.701,0.000,-0.208,,,162977,,"timing-driven global placement"
synth-2,crb_part,synth,,,,,,156274,10763,"RTL update; 624 ABC buffers, 10139 cells without them; 1501 flops"
place-3,crb_part,place,0.301,0.000,-0.217,,,171114,12856,"core 1084.80 x 752.22 um, height bound by the macro column"
cts-1,crb_part,cts,0.294,0.000,0.048,,,200019,13939,"constraints read again on the built tree; 544 hold buffers"
route-1,crb_part,global route,,,,2330,,,,"GRT-0116; overflow only over the even coefficient and history banks"
place-4,crb_part,place,1.288,0.000,-0.229,,,170766,12795,"60 um bank channels; core 1084.80 x 873.18 um"
cts-2,crb_part,cts,0.768,0.000,0.049,,,203853,14027,"600 hold buffers"
route-2,crb_part,global route,0.76,0.000,,0,,,,"worst setup over both corners from the flow's report"
synth-3,crb_part,synth,,,,,,156270,10767,"CAL_WEIGHTS 4 RTL; 150922 um2 of logic without ABC buffers"
place-5,crb_part,place,1.170,0.000,-0.449,,,192533,,"13-pitch step (952.8 um), history banks east, halo 20, bank channels 50; scan flops swapped; 45.6% utilization"
cts-3,crb_part,cts,0.644,0.000,0.053,,,,,"place-5 after the tree; 544 hold buffers, mostly on SRAM inputs"
route-3,crb_part,global route,,,,805,,,,"14-pitch step (1028.4 um), history banks east; GRT-0116 around the enclosed north-east corner"
route-4,crb_part,global route,0.181,0.000,,0,,222373,,"13-pitch step, history banks west, bank channels 20, growth 1.18; 56.5% utilization"
route-5,crb_part,global route,0.615,0.000,,0,,221598,,"14-pitch step, history banks west; 52.8% utilization"
top-synth-1,crb_top,synth,,,,,,98510,4338,"top standard cells without the four partitions; 1450 flops"
top-place-1,crb_top,place,0.314,0.000,0.228,,,,,"placer left free; ideal clocks; partition views from its placed database"
top-place-2,crb_top,place,-3.092,-163.822,-0.520,,,109245,5509,"inclusive regions for control and output registers; failed, regions removed"
top-place-3,crb_top,place,0.850,0.000,-0.550,,,,,"clock cells fixed in the floorplan, no regions"
top-cts-1,crb_top,cts,-0.267,,0.050,,,,,"hand-built trunk and balanced branches; setup read with one corner per session; hold at fast"
top-place-4,crb_top,place,1.260,0.000,-0.450,,,128541,5371,"scan replacement and stitching added"
top-cts-2,crb_top,cts,0.130,0.000,0.030,,,,,"clock cells found unpowered at global route (ODB-0383); rerun"
top-route-1,crb_top,global route,,,,0,,,,"GRT-0232 in the incremental route after antenna repair"
top-place-5,crb_top,place,0.830,0.000,-0.420,,,128710,5373,"budgets on the scan ports in the functional constraints"
top-cts-3,crb_top,cts,0.21,0.000,-0.00,,,,,"partition views from its routed database; tap spread 4 ps; block-wide skew 0.445 ns slow"
top-route-2,crb_top,global route,,,,0,,,,"GRT-0232 in the incremental route after hold repair; south strip under u_part0"
top-route-3,crb_top,global route,0.052,0.000,0.050,0,,153790,7082,"Metal2 and Metal3 adjustments lowered to 0.3; 1088 partition-pin diodes and 14 from repair"
top-route-3,crb_top,detailed route,,,,0,0,,,"0 violations after 4 iterations; 19 diodes from two antenna rounds, 0 antenna violations"
top-final-1,crb_top,final,0.686,0.000,-0.224,0,0,153894,7101,"extracted; hold misses on scan SCD hops and u_regs inputs (-0.38 slow, -0.19 fast read one corner per session); GDS not streamed, no partition GDS yet"
route-6,crb_part,detailed route,,,,0,2,,,"stitched chains, growth 1.30, pins on every track; two Metal2 spacing faults between north pins beside clk_core"
route-7,crb_part,detailed route,,,,0,0,,,"pins on every second track; 0 violations"
final-1,crb_part,sign-off,0.694,0.000,-0.038,0,0,227822,10763,"first whole signoff run: 22 groups pass; hold at A_DIN[39], 4 BIST slew pins, 3 port buffers, reset crossing, bench scan_out check"
final-2,crb_part,sign-off,0.694,0.000,0.001,0,0,227890,10763,"ECO round 1: slack and gatesim pass; 3 antenna faults on ECO nets, A_BIST_WEN 3 ps over"
final-3,crb_part,sign-off,0.693,0.000,0.001,0,0,228016,10763,"ECO round 2 with diodes: SIGNOFF PASS; utilization 52.7%; IR drop 0.027%; 2.936 mW on the workload"
final-4,crb_part,sign-off,0.693,0.000,0.001,0,0,228016,10763,"repeat on the committed bench and settings: SIGNOFF PASS with the record compared"
top-final-2,crb_top,sign-off,,,,0,,,,"stopped: trunk buffers and nets shared names, so the final netlist could not be read and 26 trunk nets had no parasitics"
top-cts-4,crb_top,cts,,,,,,,,"hold margin 0.2 ns: RSZ-0060 after 1222 hold buffers; margin set to 0.1 ns"
top-final-3,crb_top,sign-off,0.293,0.000,-0.050,0,0,161779,4338,"whole run against the partition's final views: functional setup and hold met; shift hold at rst_cfg_n, 7 electrical pins, equiv and rtl open; block-wide skew 1.209 ns flat"
closure-1,crb_part,sign-off,0.701,0.000,0.022,0,0,230365,10763,"chains end on reset flops, scan_out port buffers, shift-mode hold stage, hold margin 0.1 ns: SIGNOFF PASS"
closure-1,crb_top,sign-off,0.172,0.000,0.097,0,0,161166,4338,"pin buffers, edge-aware partition views, buffer-only balance, shift hold stage: every item met but capacitance (place2972/X 358 fF slow) and the stale pending rows; DRC clean (1812 s), LVS clean; block skew 0.406 ns slow, flat timing met"
signoff-1,crb_part,sign-off,0.701,0.000,0.022,0,0,230365,10763,"make signoff from a clean clone of 7529fcf: SIGNOFF PASS; netlist identical to closure-1"
signoff-1,crb_top,sign-off,0.486,0.000,0.030,0,0,163037,4338,"make signoff from a clean clone of 7529fcf: SIGNOFF PASS in both modes; DRC 1771 s; every own script passed but measure-power (SAIF name)"
release-1,crb_part,sign-off,0.701,0.000,0.022,0,0,230365,10763,"signoff run --release on the databases of signoff-1 (clone at d171164): SIGNOFF PASS, 29 passed"
release-1,crb_top,sign-off,0.486,0.000,0.030,0,0,163037,4338,"signoff run --release on the databases of signoff-1 (clone at d171164): SIGNOFF PASS, 30 passed"
views-1,crb_part,views,,,,,,,,"measure-views-check on the main build: partition views written without parasitics, up to 1.2 ns early; after the read-back fix within 3 ps at every corner"
views-1,crb_top,views,,,,,,,,"top views with port drivers and loads, and the partition views' error; after both fixes within 4 ps on top-only ports, up to 0.10 ns on ports crossing a partition, reset bound not expressible"
signoff-2,crb_part,sign-off,0.701,0.000,0.022,0,0,230365,10763,"make signoff from a clean clone of 91aef28: SIGNOFF PASS; netlist as signoff-1"
signoff-2,crb_top,sign-off,0.302,0.000,0.035,0,0,164132,4338,"make signoff from a clean clone of 91aef28: SIGNOFF PASS in both modes; DRC 1735 s; views with parasitics, test_mode net buffered; block skew 0.337 ns slow"
release-2,crb_part,sign-off,0.701,0.000,0.022,0,0,230365,10763,"signoff run --release on the databases of signoff-2 (clone at 91aef28): SIGNOFF PASS, 29 passed"
release-2,crb_top,sign-off,0.302,0.000,0.035,0,0,164132,4338,"signoff run --release on the databases of signoff-2 (clone at 91aef28): SIGNOFF PASS, 30 passed"
handoff-sdc-1,crb_part,hand-off,0.701,0.000,0.022,,,,,"make handoff and make handoff-sdc-check on the databases of signoff-2: plain OpenSTA with the hand-off SDC per mode and corner matches every path group to 0.1 ps; with the PDK_ROOT cell Liberty 0.1.4 hold at fast -0.006"
handoff-sdc-1,crb_top,hand-off,0.302,0.000,0.035,,,,,"make handoff and make handoff-sdc-check on the databases of signoff-2: every path group to 0.1 ps; with the PDK_ROOT cell Liberty 0.1.4 setup moves up to 121 ps and shift hold at fast is -0.013"
mutants-1,crb_part,mutants,,,,,,,,"draw at c2a86f0: 30 of 30 and 18 of 20, survivors 101 and 110; both proved equivalent by make mutant-proofs at 1eaa0b6"
mutants-1,crb_top,mutants,,,,,,,,"draw at c2a86f0: 30 of 30 and 17 of 20, survivors 93, 102 and 110; 93 and 110 proved equivalent by make mutant-proofs at 1eaa0b6, 102 open"
spares-1,crb_part,sign-off,0.681,0.000,0.021,0,0,234938,10763,"spares at both levels (182 in the partition); SIGNOFF FAIL: tie nets named like their tie cells broke the written netlist (equiv, gatesim, power, ir) and 164 nets lost parasitics; timing, LVS and DRC passed"
spares-1,crb_top,route,,,,0,0,,4338,"spares at the top (91), placed, tree and routing against the views of signoff-2; no spare on the tree, no routing violation; not signed off"
spares-2,crb_part,sign-off,0.681,0.000,0.021,0,0,234938,10763,"tie nets renamed *_low, 182 spares: SIGNOFF PASS (30 passed); scan shift, reset, clock and flat scripts pass"
views-2,crb_top,views,,,,,,,,"main build: top views per mode from flat timing agree to 5 ps; partition edge bounds per pin moved out in a rebuild, replaced by the 0.6 ns ceiling; trial top failed sign-off setup by 0.027 ns at slow on nominal-RC repair, hence the sign-off RC corners"
signoff-3,crb_part,sign-off,0.681,0.000,0.021,0,0,234938,10763,"make signoff from a clean clone of 8a6f2ac (release 1.1 changes, 182 spares): SIGNOFF PASS, 28 passed"
signoff-3,crb_top,sign-off,-0.392,-2.888,0.084,0,0,165520,4338,"make signoff from a clean clone of 8a6f2ac: SIGNOFF FAIL on setup at slow (12 AXI4-Lite input endpoints), every other item passed; flat timing fails the same paths"
fix-grt-1,crb_top,global route,0.256,0.000,0.099,,,,4338,"top from synthesis to global routing at 5e1db44 (no setup repair from scan_en in the flow): the AXI4-Lite paths repaired from -0.410 to +0.256 ns in the flow's timing; not routed"
signoff-4,crb_top,final,-0.330,-4.010,,,,,4338,"make signoff from a clean clone of 3e4915b, stopped after the top's final stage: the flow's report missed setup by 0.33 ns on the AXI4-Lite paths; Metal5 nets extracted at 2.8 to 3 times their global-route estimate"
fix-top-1,crb_top,sign-off,0.305,0.000,0.068,0,,,4338,"top at 082b5b3 (Metal5 capacitance calibrated in the repairs) on signoff-4's partition: signoff --only slack,electrical,clocks,sdc passed; flat timing setup +0.333, hold +0.022 ns; not a sign-off run"
signoff-5,crb_part,sign-off,0.681,0.000,0.021,0,0,234938,10763,"make signoff from a clean clone of 082b5b3 (release 1.1): SIGNOFF PASS, 28 passed; same partition layout as signoff-3"
signoff-5,crb_top,sign-off,0.305,0.000,0.068,0,0,165479,4338,"make signoff from a clean clone of 082b5b3 (release 1.1): SIGNOFF PASS, 29 passed; make signoff: PASS, every own script passed; idle 11.3%"
release-3,crb_part,sign-off,0.681,0.000,0.021,0,0,234938,10763,"signoff run --release on the databases of signoff-5 (clone at 082b5b3): SIGNOFF PASS, 29 passed"
release-3,crb_top,sign-off,0.305,0.000,0.068,0,0,165479,4338,"signoff run --release on the databases of signoff-5 (clone at 082b5b3): SIGNOFF PASS, 30 passed"
kit-lib-1,crb_part,hand-off check,0.642,,-0.007,,,,,"make handoff-sdc-check with HANDOFF_CELL_LIBS at the kit's cell Liberty 0.1.4, on signoff-5's databases: fails as expected against sign-off's 0.1.3; hold at fast -0.007 ns in both modes"
kit-lib-1,crb_top,hand-off check,0.276,,0.034,,,,,"same run: worst group moved 127 ps (clk_cfg setup at slow, 0.403 to 0.276 ns); partitions read through their 0.1.3 view"
kit-move-1,crb_part,sign-off timing,0.737,0.000,-0.013,0,0,235745,10763,"first build on the kit's 0.1.4 views (de7a6ca), signoff --only in its own folder: hold at fast missed at one coefficient bank data pin, slew at slow over on six history bank address pins; 720 hold buffers after the tree"
kit-move-1,crb_part,ECO,0.738,0.000,0.021,0,0,,,"ECO on the extracted routed partition (427b631): 2 delay cells, 12 slew buffers; slack, electrical, routing and antenna pass"
kit-move-1,crb_top,sign-off timing,0.063,0.000,0.019,0,0,,4338,"top on the partition views from before the ECO: slack, electrical, clocks, sdc pass; worst setup a scan lockup hop into u_part0/scan_in[0] in func mode; one buffer added beside the output stage's clock gate"
signoff-6,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"make signoff --record, clean clone of 427b631, cell views 0.1.4: SIGNOFF PASS (28 passed); make signoff FAIL on scan-shift, measure-part-pins, measure-views-check and its bad case"
signoff-6,crb_top,sign-off,0.072,0.000,0.029,0,0,168086,4338,"same run: SIGNOFF PASS (29 passed); worst setup a functional-mode scan hop into u_part2/scan_in[0]; flat setup +0.044, hold +0.004; clock transition 0.311 ns; block skew 0.481 ns at slow"
scan-shift-6,both,scan shift,,,,,,,,"make scan-shift at ebebaa7 on the databases of signoff-6: partition 2 chains and 1,501 flops pass, broken chain 0 caught, top 8 chains and 7,454 flops pass"
release-4,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"signoff run --release on the databases of signoff-6 (clone at 427b631): SIGNOFF PASS, 29 passed; mutants by the own bench 96.7% and 90%"
release-4,crb_top,sign-off,0.072,0.000,0.029,0,0,168086,4338,"signoff run --release on the databases of signoff-6: SIGNOFF PASS, 30 passed, record included (a first attempt read a runs/signoff.csv restored to release 1.1's and failed its record check); mutants by the own bench 100% and 80%; top DRC 1,517 s"
signoff-7,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"make signoff --record, clean clone of 2f7b89f, cell views 0.1.4: SIGNOFF PASS (28 passed); final database byte for byte that of signoff-6; make signoff PASS with every own script"
signoff-7,crb_top,sign-off,0.054,0.000,0.020,0,0,169091,4338,"same run: SIGNOFF PASS (29 passed); top rebuilt on the partition's late and early views; worst setup the functional-mode scan hop into u_part2/scan_in[0]; flat setup +0.019, hold +0.004; every view pair passes the views check; 1 h 51 min"
ci-8,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 2f7b89f at 4 cores: rc 0 in 16 min"
release-5,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"signoff run --release on the databases of signoff-7 (clone at 2f7b89f), own output folder: SIGNOFF PASS, 29 passed, record included; mutants by the own bench 96.7% and 90%; 10 min"
release-5,crb_top,sign-off,0.054,0.000,0.020,0,0,169091,4338,"signoff run --release on the databases of signoff-7, own output folder, beside the partition's: SIGNOFF PASS, 30 passed, record included; mutants by the own bench 100% and 80%; top DRC 2,195 s; 37 min"
eco-1,crb_top_eco,sign-off,0.054,0.000,0.020,0,0,169091,4313,"ECO stage of f2a2912 on the release 1.2 databases of the working build (base MATCH): SIGNOFF PASS (31 passed), cells added, removed, moved, resized 0, nets rerouted 42; new paths worst setup +0.130 (s_axi_rdata[0]), worst hold +0.279 (s_axi_rresp[1], shift); 9 of 91 spares used; cells is files.synth of the patched RTL"
eco-1,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"same build: SIGNOFF PASS (30 passed) on the release 1.2 partition database"
release-6,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"signoff run --release on the databases of eco-1, own output folder: SIGNOFF PASS, 30 passed"
release-6,crb_top,sign-off,0.054,0.000,0.020,0,0,169091,4338,"same: the unchanged base, SIGNOFF PASS, 31 passed, record included"
release-6,crb_top_eco,sign-off,0.054,0.000,0.020,0,0,169091,4313,"same: SIGNOFF PASS, 32 passed, record included"
ci-9,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of f2a2912 at 4 cores: rc 0 in about 32 min, beside the eco-1 runs"
signoff-9,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"make signoff --record, fresh clone of 1fb4162, empty build folder, 8 threads: SIGNOFF PASS (28 passed); final database byte for byte release 1.2's"
signoff-9,crb_top,sign-off,0.054,0.000,0.020,0,0,169091,4338,"same run: the base, SIGNOFF PASS (29 passed); final database byte for byte release 1.2's; eco-base-check MATCH on all four"
signoff-9,crb_top_eco,sign-off,0.054,0.000,0.020,0,0,169091,4313,"same run: SIGNOFF PASS (30 passed), frozen goals 0, nets rerouted 42, new paths as eco-1; every project script passed; make signoff PASS in 1 h 59 min; ECO odb not byte-repeatable, its DEF and GDS are"
release-7,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"signoff run --release on the databases of signoff-9, own output folder: SIGNOFF PASS, 29 passed, record included; 7 min"
release-7,crb_top,sign-off,0.054,0.000,0.020,0,0,169091,4338,"same: SIGNOFF PASS, 30 passed, record included; top DRC 826 s; 16 min"
release-7,crb_top_eco,sign-off,0.054,0.000,0.020,0,0,169091,4313,"same: SIGNOFF PASS, 31 passed, record included; DRC 864 s; 16 min"
ci-10,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 1fb4162 at 4 cores: rc 0 in 20 min, beside signoff-9"
signoff-10,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"make signoff --record, fresh clone of 4314d36, empty build folder, 8 threads: SIGNOFF PASS (28 passed); final database byte for byte release 1.2's"
signoff-10,crb_top,sign-off,0.054,0.000,0.020,0,0,169091,4338,"same run: the base, SIGNOFF PASS (29 passed); final database byte for byte release 1.2's"
signoff-10,crb_top_eco,sign-off,0.054,0.000,0.020,0,0,169091,4313,"same run: SIGNOFF PASS (30 passed); ECO odb 84994b3c equal to two scratch stages of 4314d36, DEF and GDS as signoff-9; every figure as signoff-9; make signoff PASS in 2 h 1 min"
release-8,crb_part,sign-off,0.738,0.000,0.021,0,0,235948,10763,"signoff run --release on the databases of signoff-10, own output folder: SIGNOFF PASS, 29 passed, record included; 8 min"
release-8,crb_top,sign-off,0.054,0.000,0.020,0,0,169091,4338,"same: SIGNOFF PASS, 30 passed, record included; DRC 1155 s beside the other runs; 20 min"
release-8,crb_top_eco,sign-off,0.054,0.000,0.020,0,0,169091,4313,"same: SIGNOFF PASS, 31 passed, record included; DRC 1119 s; 20 min"
ci-11,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 4314d36 at 4 cores: rc 0 in 16 min, beside signoff-10"
ci-12,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 9584dde at 4 cores: rc 0 in 18 min"
ready-trial-1,crb_top,synth,-1.982,,,,,,,"scratch copy of 65e1a5a with the window ready qualified by core_active; OpenSTA on the synthesized top at slow with ideal clocks: clk_core to s_axi_wready -1.98, s_axi_awready -1.69, s_axi_arready -1.66 ns; mend not taken"
flat-1,both,sign-off,,,,,,,,"make measure-flat and measure-flat-part (e65c062) on the databases of 65e1a5a with their sign-off parasitics: reset assertion setup -1.910 ns at the top and -1.152 ns in the partition at slow; ordinary paths pass; clk_cfg tolerated 0.168 ns late and 0.125 ns early"
trial-b,both,sign-off,0.138,,-0.006,0,0,,,"repairs with the clear arcs enabled, outside the repository: reset assertion clean in flat timing except func-mode scan_out (-1.145); partition clocks fail (odd_coefficient[15] clock edge 186 ps at typical); top shift hold -6 ps at row_sync"
trial-d,crb_top,sign-off,-0.012,,,0,,,,"signoff-11 partition and the top with a 0.15 ns shift-mode hold margin, outside the repository: setup -0.012 ns at slow on the functional scan hop scan_lockup_4_0 to u_part2/scan_in[0]"
trial-e,crb_part,final,,,,,0,,,"signoff-11 partition stages rerun with the antenna repair after the ECO routing (41c93e9): one repair round, antenna passes, final 8552fae56f4f6905"
signoff-11,both,sign-off,,,,,,,,"make signoff in a fresh clone of 40c2565: partition antenna fails (odd_coefficient[19], Metal3 ratio 217); stopped 45 min in"
signoff-12,crb_part,final,,,,,,,,"make signoff in a fresh clone of 41c93e9: partition final 8552fae56f4f6905 (equal to trial E); stopped when trial D showed the scan hop setup miss"
ci-13,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 0988e55 at 4 cores: rc 0 in 12 min, beside signoff-13; the same on 4465a49 had stopped at mutant-proofs (line numbers of the sequencer mutants)"
signoff-13,both,sign-off,-0.188,,,,0,,,"make signoff in a fresh clone of 4465a49: partition SIGNOFF PASS (final 8552fae56f4f6905); top fails slack only, setup -0.188 ns at slow on the func-mode scan hop scan_lockup_4_0 to u_part2/scan_in[0]; stopped during the scripts"
check-13,crb_top,sign-off,0.055,,0.046,,,,,"signoff --only slack,sdc,exceptions,constrained on signoff-13 databases with the lock-up false path of dcbd9d9: all pass; with 3446db0 constrained had failed (latch crossings unbounded)"
signoff-14,both,synth,,,,,,,,"make signoff in a fresh clone of 3446db0, stopped after five minutes when constrained failed on signoff-13 databases"
signoff-15,both,synth,,,,,,,,"make signoff in a fresh clone of dcbd9d9, stopped after 16 minutes when CI on the same commit failed the top's early sign-off (sdc: pin scan_lockup_*/Q not found before layout)"
ci-14,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of a684505 at 4 cores: rc 0 in 12 min, beside signoff-16; on dcbd9d9 the top early sign-off had failed sdc (no lock-up latch before layout)"
signoff-16,crb_part,sign-off,0.454,0.000,0.021,0,0,236268,10763,"make signoff SIGNOFF_ARGS=--record in a fresh clone of a684505 (release 1.4): SIGNOFF PASS, 28 passed; final 8552fae56f4f6905, equal to signoff-12 and signoff-13"
signoff-16,crb_top,sign-off,0.055,0.000,0.046,0,0,169322,4320,"same run: SIGNOFF PASS, 29 passed; final a2c3ea1c2d13a6dc, equal to signoff-13; make signoff: PASS in 1 h 19 min; flat timing +0.055/+0.021 ns, reset assertion +0.213/+0.438 ns, clk_cfg tolerated 0.071 ns late and 0.149 ns early"
release-9,crb_part,sign-off,0.454,0.000,0.021,0,0,236268,10763,"signoff run --release on the databases of signoff-16, own output folder: SIGNOFF PASS, 29 passed, record included"
release-9,crb_top,sign-off,0.055,0.000,0.046,0,0,169322,4320,"same: SIGNOFF PASS, 30 passed, record included"
ci-15,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 9c1b9ea at 4 cores: rc 0 in 14 min"
reset-window-1,crb_top,bench,,,,,,,,"new bench test resetentry in the run reset,resetentry: on the release 1.4 RTL alone 32 errors (accesses accepted before the entry edge answered SLVERR at or before it); all 12 runs pass on the release 1.5 RTL"
final-4,crb_part,sign-off,-0.294,,0.033,0,0,236290,10715,"first release 1.5 partition, working build: slack and fanout missed after extraction (even_history[0] 149 fF, u_column.row_started 9 loads); after the ECO change +0.075 ns, only the record missed"
signoff-17,crb_part,sign-off,0.075,0.000,0.033,0,0,236360,10715,"make signoff SIGNOFF_ARGS=--record in a fresh clone of 91548fc (release 1.5): SIGNOFF PASS, 28 passed; final 7a53c50ad7adaa8c"
signoff-17,crb_top,sign-off,0.495,0.000,0.040,0,0,170530,4435,"same run: SIGNOFF PASS, 29 passed; final 0179102c3f693e58; make signoff: FAIL on antenna-strict (one partition SRAM gate at 222.6)"
ci-16,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 91548fc at 4 cores: rc 0 in 12 min"
signoff-18,crb_part,sign-off,0.118,0.000,0.033,0,0,236427,10715,"make signoff SIGNOFF_ARGS=--record in a fresh clone of 4fdbd10 (release 1.5): SIGNOFF PASS, 28 passed; final 2688d29865434e61"
signoff-18,crb_top,sign-off,0.298,0.000,0.008,0,0,171385,4435,"same run: SIGNOFF FAIL, 28 passed, clocks (200.88 ps edge at typical at u_output.tap_valid[2]); final 06bb31a144624b7c; make signoff: FAIL on crb_top and measure-flat (hold -0.002 ns shift fast, s_axi_wdata[5] to mask[1])"
ci-17,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 4fdbd10 at 4 cores: rc 0 in 12 min"
top-final-4,crb_top,sign-off,0.288,0.000,0.078,0,,,4435,"working build, top from its tree step with far-sink buffers at 300 um (7) and s_axi_wdata in the shift input step (13 delay cells): clocks, slack, electrical, parasitics PASS (worst clock edge 97.4 ps); make measure-flat PASS, shift hold at fast +0.034 ns; other groups not run"
ci-18,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of 49595f0 at 4 cores: rc 0 in 11 min"
signoff-19,crb_part,sign-off,0.118,0.000,0.033,0,0,236427,10715,"make signoff SIGNOFF_ARGS=--record in a fresh clone of 77223ae (release 1.5): SIGNOFF PASS, 28 passed; final 2688d29865434e61, equal to signoff-18"
signoff-19,crb_top,sign-off,0.288,0.000,0.078,0,0,171767,4435,"same run: SIGNOFF PASS, 29 passed; final 39176d3e4a01259a, equal to top-final-4; make signoff: FAIL on antenna-strict (partition gates behind coef_wdata[25] of u_part0 and u_part2 at 241.6 and 222.5)"
top-final-5,crb_top,sign-off,0.273,0.000,0.054,0,,,4435,"top from the tree database of signoff-19 with 844546b (357 partition input buffers): parasitics, slack, electrical, clocks PASS; antenna FAIL (net3129 at 484.2, net3038 at 426.0 on Metal3); strict deck FAIL at the same gates"
top-final-6,crb_top,sign-off,0.273,0.000,0.058,0,,,4435,"same tree database with ca5df51 (ten antenna rounds after detailed routing, the seventh clean): antenna, parasitics, slack, electrical, clocks PASS; strict antenna PASS; other groups not run"
signoff-20,crb_part,sign-off,0.118,0.000,0.033,0,0,236427,10715,"make signoff SIGNOFF_ARGS=--record in a fresh clone of ca5df51 (release 1.5): SIGNOFF PASS, 28 passed; final 2688d29865434e61, equal to signoff-19"
signoff-20,crb_top,sign-off,0.273,0.000,0.058,0,0,175260,4435,"same run: SIGNOFF FAIL, 27 passed, grid and ir (714 supply pins of the partition input buffers on no net); final fc1d5aaa518b3cfc, equal to top-final-6; make signoff: FAIL on crb_top only, every project script passed, strict antenna passed"
signoff-21,crb_part,sign-off,0.118,0.000,0.033,0,0,236427,10715,"make signoff SIGNOFF_ARGS=--record in a fresh clone of bfb0a6e (release 1.5): SIGNOFF PASS, 28 passed; final 2688d29865434e61, equal to signoff-18 to signoff-20"
signoff-21,crb_top,sign-off,0.273,0.000,0.056,0,0,175179,4435,"same run: SIGNOFF PASS, 29 passed; final ca80630761aa43aa; make signoff: PASS in 1 h 18 min, every project script passed, strict antenna passed with one partition gate marginal at 200.8"
mutant-11,crb_top,bench,,,,,,,,"reset test with a test-mode phase (205cf27): fails on a copy with the core synchronizer's bypass A1 tied to 0 (ROW reads 0 after test mode with rst_core_n high); 12 top runs and the partition bench pass; mutants 30 of 30, control 17 of 20"
release-10,crb_part,sign-off,0.118,0.000,0.033,0,0,236427,10715,"signoff run --release on the databases of signoff-21 in a clone of da25e9a, own output folder: SIGNOFF PASS, 29 passed, record included; mutants 96.7% (survivor 14, bist_check_q stuck at 0) and 90%"
release-10,crb_top,sign-off,0.273,0.000,0.056,0,0,175179,4435,"same: SIGNOFF PASS, 30 passed, record included; mutants 100% and 80% by the bench alone"
ci-19,both,CI,,,,,,,,".ci/run with an empty HOME in a fresh clone of da25e9a at 4 cores: rc 0 in 14 min (a first attempt under env -i lost FLOW_HOME and stopped in the partition synthesis)"
