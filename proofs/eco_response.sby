[tasks]
patched
bad

[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang --top eco_response crb_top_regs.sv eco_response.sv
prep -top eco_response
async2sync

[files]
proofs/eco_response.sv
patched: crb_top_regs.sv build/eco/src/rtl/crb_top_regs.sv
bad: crb_top_regs.sv build/proofs/eco_response/bad/crb_top_regs.sv
