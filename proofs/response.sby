[tasks]
rtl
bad

[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang --top response_proof crb_top_regs.sv response.sv
prep -top response_proof
async2sync

[files]
proofs/response.sv
rtl: crb_top_regs.sv rtl/crb_top_regs.sv
bad: crb_top_regs.sv build/proofs/response/bad/crb_top_regs.sv
