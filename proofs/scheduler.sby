[tasks]
part101
part91
part91_ports

[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
~part91_ports: read_slang -DRECORD_USED crb_pkg.sv crb_part_bank.sv crb_part_scheduler.sv mutant_bank.sv mutant_scheduler.sv scheduler_miter.sv --top scheduler_miter
part91_ports: read_slang -DPORTS_ONLY -DRECORD_USED crb_pkg.sv crb_part_bank.sv crb_part_scheduler.sv mutant_bank.sv mutant_scheduler.sv scheduler_miter.sv --top scheduler_miter
prep -top scheduler_miter
memory_map
opt_clean

[files]
rtl/crb_pkg.sv
rtl/crb_part_bank.sv
rtl/crb_part_scheduler.sv
proofs/scheduler_miter.sv
part101: mutant_bank.sv build/proofs/rtl/part101/crb_part_bank.sv
part101: mutant_scheduler.sv build/proofs/rtl/part101/crb_part_scheduler.sv
part91: mutant_bank.sv build/proofs/rtl/part91/crb_part_bank.sv
part91_ports: mutant_bank.sv build/proofs/rtl/part91/crb_part_bank.sv
part91: mutant_scheduler.sv build/proofs/rtl/part91/crb_part_scheduler.sv
part91_ports: mutant_scheduler.sv build/proofs/rtl/part91/crb_part_scheduler.sv
