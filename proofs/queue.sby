[tasks]
part110
part30
part30_ports

[options]
mode prove
depth 16

[engines]
smtbmc yices

[script]
~part30_ports: read_slang -DORDER_USED crb_pkg.sv crb_part_column.sv crb_part_bank.sv crb_part_scheduler.sv mutant_bank.sv mutant_scheduler.sv scheduler_miter.sv queue_miter.sv --top queue_miter
part30_ports: read_slang -DPORTS_ONLY -DORDER_USED crb_pkg.sv crb_part_column.sv crb_part_bank.sv crb_part_scheduler.sv mutant_bank.sv mutant_scheduler.sv scheduler_miter.sv queue_miter.sv --top queue_miter
prep -top queue_miter
memory_map
opt_clean

[files]
rtl/crb_pkg.sv
rtl/crb_part_column.sv
rtl/crb_part_bank.sv
rtl/crb_part_scheduler.sv
proofs/scheduler_miter.sv
proofs/queue_miter.sv
part110: mutant_bank.sv build/proofs/rtl/part110/crb_part_bank.sv
part110: mutant_scheduler.sv build/proofs/rtl/part110/crb_part_scheduler.sv
part30: mutant_bank.sv build/proofs/rtl/part30/crb_part_bank.sv
part30_ports: mutant_bank.sv build/proofs/rtl/part30/crb_part_bank.sv
part30: mutant_scheduler.sv build/proofs/rtl/part30/crb_part_scheduler.sv
part30_ports: mutant_scheduler.sv build/proofs/rtl/part30/crb_part_scheduler.sv
