include = "signoff/crb_part.limits.toml"
design = "designs/crb_part.json"

# CI judges macros and the grid on the placed database (-D stage=place).
[vars]
stage = "final"

[files]
synth = "build/crb_part/synth.v"
odb = "build/crb_part/$stage.odb"
gds = "build/crb_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# South pins carry the top's budgets plus 0.4 ns for its port buffer and wire.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# North pins are registered on both sides; the split is derived in the floorplan notes.
[[timing.port]]
name = "row_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "pix_*"
output_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
