[tasks]
top110
top1
top1_ports

[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
~top1_ports: read_slang -DPHASE_HELD crb_pkg.sv crb_top_sequencer.sv mutant_sequencer.sv sequencer_miter.sv --top sequencer_miter
top1_ports: read_slang -DPORTS_ONLY -DPHASE_HELD crb_pkg.sv crb_top_sequencer.sv mutant_sequencer.sv sequencer_miter.sv --top sequencer_miter
prep -top sequencer_miter

[files]
rtl/crb_pkg.sv
rtl/crb_top_sequencer.sv
proofs/sequencer_miter.sv
top110: mutant_sequencer.sv build/proofs/rtl/top110/crb_top_sequencer.sv
top1: mutant_sequencer.sv build/proofs/rtl/top1/crb_top_sequencer.sv
top1_ports: mutant_sequencer.sv build/proofs/rtl/top1/crb_top_sequencer.sv
