include = "signoff/crb_top.limits.toml"
design = "designs/crb_top.json"

[files]
synth = "build/crb_top/synth.v"
odb = "build/crb_top/final.odb"
gds = "build/crb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "crb_part"
lef = "build/crb_part/views/crb_part.lef"
gds = "build/crb_part/views/crb_part.gds"
lib = { slow = "build/crb_part/views/crb_part_slow.lib", typical = "build/crb_part/views/crb_part_typ.lib", fast = "build/crb_part/views/crb_part_fast.lib" }

# PORTS
# The functional budgets hold in shift mode too, against clk_scan.
[[timing.port]]
name = "col_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "dither_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pix_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_2"
load_ff = 20

# The raw resets are bounded by set_max_delay in functional mode and drive the registers
# through the synchronizer bypass in shift mode.
[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches between the top's chain segments and each partition chain, and where a segment changes clock"

[power]
workload = "test=workload"
