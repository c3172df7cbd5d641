include = "signoff/crb_top.limits.toml"
design = "designs/crb_top.json"
# clk_cfg is supplied edge-aligned with clk_core at half its rate, so paths between the two
# are timed as ordinary single-cycle paths.
related_clocks = [["clk_core", "clk_cfg"]]
# The top holds four partitions with sixteen SRAMs, so every tool gets three times its time.
patience = 3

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

# The models are the PDK's behavioral cores with a stuck bit that only the
# BIST fault runs select.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/crb_sram_sp_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/crb_sram_tp_model.sv"]

# BIST FAULT RUNS
# One run per macro, each with one stuck bit, so that a compare can fail.
[[extra_bench]]
top = "crb_tb"
files = [
  "tb/crb_tb_pkg.sv",
  "tb/crb_axi_master.sv",
  "tb/crb_array_model.sv",
  "tb/crb_pixel_monitor.sv",
  "tb/crb_tb.sv",
]

[extra_bench.plusargs]
"bistfault,part0,even_coefficients" = "+test=bistfault +seed=20 +fault_macro=u_part0.u_even_coefficients.u_macro +fault_address=0 +fault_bit=33 +fault_value=0"
"bistfault,part0,odd_coefficients" = "+test=bistfault +seed=21 +fault_macro=u_part0.u_odd_coefficients.u_macro +fault_address=84 +fault_bit=63 +fault_value=1"
"bistfault,part0,even_history" = "+test=bistfault +seed=22 +fault_macro=u_part0.u_even_history.u_macro +fault_address=71 +fault_bit=7 +fault_value=0"
"bistfault,part0,odd_history" = "+test=bistfault +seed=23 +fault_macro=u_part0.u_odd_history.u_macro +fault_address=148 +fault_bit=2 +fault_value=0"
"bistfault,part1,even_coefficients" = "+test=bistfault +seed=24 +fault_macro=u_part1.u_even_coefficients.u_macro +fault_address=196 +fault_bit=23 +fault_value=0"
"bistfault,part1,odd_coefficients" = "+test=bistfault +seed=25 +fault_macro=u_part1.u_odd_coefficients.u_macro +fault_address=193 +fault_bit=1 +fault_value=0"
"bistfault,part1,even_history" = "+test=bistfault +seed=26 +fault_macro=u_part1.u_even_history.u_macro +fault_address=103 +fault_bit=6 +fault_value=1"
"bistfault,part1,odd_history" = "+test=bistfault +seed=27 +fault_macro=u_part1.u_odd_history.u_macro +fault_address=245 +fault_bit=8 +fault_value=1"
"bistfault,part2,even_coefficients" = "+test=bistfault +seed=28 +fault_macro=u_part2.u_even_coefficients.u_macro +fault_address=57 +fault_bit=16 +fault_value=0"
"bistfault,part2,odd_coefficients" = "+test=bistfault +seed=29 +fault_macro=u_part2.u_odd_coefficients.u_macro +fault_address=38 +fault_bit=44 +fault_value=1"
"bistfault,part2,even_history" = "+test=bistfault +seed=30 +fault_macro=u_part2.u_even_history.u_macro +fault_address=148 +fault_bit=0 +fault_value=0"
"bistfault,part2,odd_history" = "+test=bistfault +seed=31 +fault_macro=u_part2.u_odd_history.u_macro +fault_address=6 +fault_bit=15 +fault_value=0"
"bistfault,part3,even_coefficients" = "+test=bistfault +seed=32 +fault_macro=u_part3.u_even_coefficients.u_macro +fault_address=39 +fault_bit=27 +fault_value=0"
"bistfault,part3,odd_coefficients" = "+test=bistfault +seed=33 +fault_macro=u_part3.u_odd_coefficients.u_macro +fault_address=85 +fault_bit=29 +fault_value=1"
"bistfault,part3,even_history" = "+test=bistfault +seed=34 +fault_macro=u_part3.u_even_history.u_macro +fault_address=182 +fault_bit=0 +fault_value=0"
"bistfault,part3,odd_history" = "+test=bistfault +seed=35 +fault_macro=u_part3.u_odd_history.u_macro +fault_address=255 +fault_bit=4 +fault_value=1"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb"]
reason = "registers are whole 32-bit words, so the byte address bits and the write strobes are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the raw core reset is sampled by the top's five-stage synchronizer, whose third stage reaches each partition through a tap register and the partition's own reset register"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "the raw configuration reset is sampled by a two-stage synchronizer on clk_cfg"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement, through the top's flops into each partition's chain; each partition's scan_in pins then hang on a lock-up latch in place of the scan_in port, and with scan_en at 0 only the first flop's unused scan input reads them, so they are held at 0 for the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches between the top's chain segments and each partition chain, and where a segment changes clock"

# CELL VIEWS
# Every cell view is the kit's own in PDK_ROOT, revision 0.1.4, as in the flow: Liberty for
# each locked corner, technology and cell LEF, cell GDS and the cell netlist for LVS. The SRAM
# views are the ones that sign-off finds for each macro by name.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# POWER
# The sources are the crossings of the top's TopMetal1 straps with an assumed chip TopMetal2
# grid of 100 um pitch.
[power]
workload = "test=workload"
# Generated by scripts/power_sources.py --width 3905.04 --bottom 3.56 --top 975.46
sources.VDD = [["TopMetal1", 62.92, 25.0], ["TopMetal1", 62.92, 125.0], ["TopMetal1", 62.92, 225.0], ["TopMetal1", 62.92, 325.0], ["TopMetal1", 62.92, 425.0], ["TopMetal1", 62.92, 525.0], ["TopMetal1", 62.92, 625.0], ["TopMetal1", 62.92, 725.0], ["TopMetal1", 62.92, 825.0], ["TopMetal1", 62.92, 925.0], ["TopMetal1", 138.52, 25.0], ["TopMetal1", 138.52, 125.0], ["TopMetal1", 138.52, 225.0], ["TopMetal1", 138.52, 325.0], ["TopMetal1", 138.52, 425.0], ["TopMetal1", 138.52, 525.0], ["TopMetal1", 138.52, 625.0], ["TopMetal1", 138.52, 725.0], ["TopMetal1", 138.52, 825.0], ["TopMetal1", 138.52, 925.0], ["TopMetal1", 214.12, 25.0], ["TopMetal1", 214.12, 125.0], ["TopMetal1", 214.12, 225.0], ["TopMetal1", 214.12, 325.0], ["TopMetal1", 214.12, 425.0], ["TopMetal1", 214.12, 525.0], ["TopMetal1", 214.12, 625.0], ["TopMetal1", 214.12, 725.0], ["TopMetal1", 214.12, 825.0], ["TopMetal1", 214.12, 925.0], ["TopMetal1", 289.72, 25.0], ["TopMetal1", 289.72, 125.0], ["TopMetal1", 289.72, 225.0], ["TopMetal1", 289.72, 325.0], ["TopMetal1", 289.72, 425.0], ["TopMetal1", 289.72, 525.0], ["TopMetal1", 289.72, 625.0], ["TopMetal1", 289.72, 725.0], ["TopMetal1", 289.72, 825.0], ["TopMetal1", 289.72, 925.0], ["TopMetal1", 365.32, 25.0], ["TopMetal1", 365.32, 125.0], ["TopMetal1", 365.32, 225.0], ["TopMetal1", 365.32, 325.0], ["TopMetal1", 365.32, 425.0], ["TopMetal1", 365.32, 525.0], ["TopMetal1", 365.32, 625.0], ["TopMetal1", 365.32, 725.0], ["TopMetal1", 365.32, 825.0], ["TopMetal1", 365.32, 925.0], ["TopMetal1", 440.92, 25.0], ["TopMetal1", 440.92, 125.0], ["TopMetal1", 440.92, 225.0], ["TopMetal1", 440.92, 325.0], ["TopMetal1", 440.92, 425.0], ["TopMetal1", 440.92, 525.0], ["TopMetal1", 440.92, 625.0], ["TopMetal1", 440.92, 725.0], ["TopMetal1", 440.92, 825.0], ["TopMetal1", 440.92, 925.0], ["TopMetal1", 516.52, 25.0], ["TopMetal1", 516.52, 125.0], ["TopMetal1", 516.52, 225.0], ["TopMetal1", 516.52, 325.0], ["TopMetal1", 516.52, 425.0], ["TopMetal1", 516.52, 525.0], ["TopMetal1", 516.52, 625.0], ["TopMetal1", 516.52, 725.0], ["TopMetal1", 516.52, 825.0], ["TopMetal1", 516.52, 925.0], ["TopMetal1", 592.12, 25.0], ["TopMetal1", 592.12, 125.0], ["TopMetal1", 592.12, 225.0], ["TopMetal1", 592.12, 325.0], ["TopMetal1", 592.12, 425.0], ["TopMetal1", 592.12, 525.0], ["TopMetal1", 592.12, 625.0], ["TopMetal1", 592.12, 725.0], ["TopMetal1", 592.12, 825.0], ["TopMetal1", 592.12, 925.0], ["TopMetal1", 667.72, 25.0], ["TopMetal1", 667.72, 125.0], ["TopMetal1", 667.72, 225.0], ["TopMetal1", 667.72, 325.0], ["TopMetal1", 667.72, 425.0], ["TopMetal1", 667.72, 525.0], ["TopMetal1", 667.72, 625.0], ["TopMetal1", 667.72, 725.0], ["TopMetal1", 667.72, 825.0], ["TopMetal1", 667.72, 925.0], ["TopMetal1", 743.32, 25.0], ["TopMetal1", 743.32, 125.0], ["TopMetal1", 743.32, 225.0], ["TopMetal1", 743.32, 325.0], ["TopMetal1", 743.32, 425.0], ["TopMetal1", 743.32, 525.0], ["TopMetal1", 743.32, 625.0], ["TopMetal1", 743.32, 725.0], ["TopMetal1", 743.32, 825.0], ["TopMetal1", 743.32, 925.0], ["TopMetal1", 818.92, 25.0], ["TopMetal1", 818.92, 125.0], ["TopMetal1", 818.92, 225.0], ["TopMetal1", 818.92, 325.0], ["TopMetal1", 818.92, 425.0], ["TopMetal1", 818.92, 525.0], ["TopMetal1", 818.92, 625.0], ["TopMetal1", 818.92, 725.0], ["TopMetal1", 818.92, 825.0], ["TopMetal1", 818.92, 925.0], ["TopMetal1", 894.52, 25.0], ["TopMetal1", 894.52, 125.0], ["TopMetal1", 894.52, 225.0], ["TopMetal1", 894.52, 325.0], ["TopMetal1", 894.52, 425.0], ["TopMetal1", 894.52, 525.0], ["TopMetal1", 894.52, 625.0], ["TopMetal1", 894.52, 725.0], ["TopMetal1", 894.52, 825.0], ["TopMetal1", 894.52, 925.0], ["TopMetal1", 970.12, 25.0], ["TopMetal1", 970.12, 125.0], ["TopMetal1", 970.12, 225.0], ["TopMetal1", 970.12, 325.0], ["TopMetal1", 970.12, 425.0], ["TopMetal1", 970.12, 525.0], ["TopMetal1", 970.12, 625.0], ["TopMetal1", 970.12, 725.0], ["TopMetal1", 970.12, 825.0], ["TopMetal1", 970.12, 925.0], ["TopMetal1", 1045.72, 25.0], ["TopMetal1", 1045.72, 125.0], ["TopMetal1", 1045.72, 225.0], ["TopMetal1", 1045.72, 325.0], ["TopMetal1", 1045.72, 425.0], ["TopMetal1", 1045.72, 525.0], ["TopMetal1", 1045.72, 625.0], ["TopMetal1", 1045.72, 725.0], ["TopMetal1", 1045.72, 825.0], ["TopMetal1", 1045.72, 925.0], ["TopMetal1", 1121.32, 25.0], ["TopMetal1", 1121.32, 125.0], ["TopMetal1", 1121.32, 225.0], ["TopMetal1", 1121.32, 325.0], ["TopMetal1", 1121.32, 425.0], ["TopMetal1", 1121.32, 525.0], ["TopMetal1", 1121.32, 625.0], ["TopMetal1", 1121.32, 725.0], ["TopMetal1", 1121.32, 825.0], ["TopMetal1", 1121.32, 925.0], ["TopMetal1", 1196.92, 25.0], ["TopMetal1", 1196.92, 125.0], ["TopMetal1", 1196.92, 225.0], ["TopMetal1", 1196.92, 325.0], ["TopMetal1", 1196.92, 425.0], ["TopMetal1", 1196.92, 525.0], ["TopMetal1", 1196.92, 625.0], ["TopMetal1", 1196.92, 725.0], ["TopMetal1", 1196.92, 825.0], ["TopMetal1", 1196.92, 925.0], ["TopMetal1", 1272.52, 25.0], ["TopMetal1", 1272.52, 125.0], ["TopMetal1", 1272.52, 225.0], ["TopMetal1", 1272.52, 325.0], ["TopMetal1", 1272.52, 425.0], ["TopMetal1", 1272.52, 525.0], ["TopMetal1", 1272.52, 625.0], ["TopMetal1", 1272.52, 725.0], ["TopMetal1", 1272.52, 825.0], ["TopMetal1", 1272.52, 925.0], ["TopMetal1", 1348.12, 25.0], ["TopMetal1", 1348.12, 125.0], ["TopMetal1", 1348.12, 225.0], ["TopMetal1", 1348.12, 325.0], ["TopMetal1", 1348.12, 425.0], ["TopMetal1", 1348.12, 525.0], ["TopMetal1", 1348.12, 625.0], ["TopMetal1", 1348.12, 725.0], ["TopMetal1", 1348.12, 825.0], ["TopMetal1", 1348.12, 925.0], ["TopMetal1", 1423.72, 25.0], ["TopMetal1", 1423.72, 125.0], ["TopMetal1", 1423.72, 225.0], ["TopMetal1", 1423.72, 325.0], ["TopMetal1", 1423.72, 425.0], ["TopMetal1", 1423.72, 525.0], ["TopMetal1", 1423.72, 625.0], ["TopMetal1", 1423.72, 725.0], ["TopMetal1", 1423.72, 825.0], ["TopMetal1", 1423.72, 925.0], ["TopMetal1", 1499.32, 25.0], ["TopMetal1", 1499.32, 125.0], ["TopMetal1", 1499.32, 225.0], ["TopMetal1", 1499.32, 325.0], ["TopMetal1", 1499.32, 425.0], ["TopMetal1", 1499.32, 525.0], ["TopMetal1", 1499.32, 625.0], ["TopMetal1", 1499.32, 725.0], ["TopMetal1", 1499.32, 825.0], ["TopMetal1", 1499.32, 925.0], ["TopMetal1", 1574.92, 25.0], ["TopMetal1", 1574.92, 125.0], ["TopMetal1", 1574.92, 225.0], ["TopMetal1", 1574.92, 325.0], ["TopMetal1", 1574.92, 425.0], ["TopMetal1", 1574.92, 525.0], ["TopMetal1", 1574.92, 625.0], ["TopMetal1", 1574.92, 725.0], ["TopMetal1", 1574.92, 825.0], ["TopMetal1", 1574.92, 925.0], ["TopMetal1", 1650.52, 25.0], ["TopMetal1", 1650.52, 125.0], ["TopMetal1", 1650.52, 225.0], ["TopMetal1", 1650.52, 325.0], ["TopMetal1", 1650.52, 425.0], ["TopMetal1", 1650.52, 525.0], ["TopMetal1", 1650.52, 625.0], ["TopMetal1", 1650.52, 725.0], ["TopMetal1", 1650.52, 825.0], ["TopMetal1", 1650.52, 925.0], ["TopMetal1", 1726.12, 25.0], ["TopMetal1", 1726.12, 125.0], ["TopMetal1", 1726.12, 225.0], ["TopMetal1", 1726.12, 325.0], ["TopMetal1", 1726.12, 425.0], ["TopMetal1", 1726.12, 525.0], ["TopMetal1", 1726.12, 625.0], ["TopMetal1", 1726.12, 725.0], ["TopMetal1", 1726.12, 825.0], ["TopMetal1", 1726.12, 925.0], ["TopMetal1", 1801.72, 25.0], ["TopMetal1", 1801.72, 125.0], ["TopMetal1", 1801.72, 225.0], ["TopMetal1", 1801.72, 325.0], ["TopMetal1", 1801.72, 425.0], ["TopMetal1", 1801.72, 525.0], ["TopMetal1", 1801.72, 625.0], ["TopMetal1", 1801.72, 725.0], ["TopMetal1", 1801.72, 825.0], ["TopMetal1", 1801.72, 925.0], ["TopMetal1", 1877.32, 25.0], ["TopMetal1", 1877.32, 125.0], ["TopMetal1", 1877.32, 225.0], ["TopMetal1", 1877.32, 325.0], ["TopMetal1", 1877.32, 425.0], ["TopMetal1", 1877.32, 525.0], ["TopMetal1", 1877.32, 625.0], ["TopMetal1", 1877.32, 725.0], ["TopMetal1", 1877.32, 825.0], ["TopMetal1", 1877.32, 925.0], ["TopMetal1", 1952.92, 25.0], ["TopMetal1", 1952.92, 125.0], ["TopMetal1", 1952.92, 225.0], ["TopMetal1", 1952.92, 325.0], ["TopMetal1", 1952.92, 425.0], ["TopMetal1", 1952.92, 525.0], ["TopMetal1", 1952.92, 625.0], ["TopMetal1", 1952.92, 725.0], ["TopMetal1", 1952.92, 825.0], ["TopMetal1", 1952.92, 925.0], ["TopMetal1", 2028.52, 25.0], ["TopMetal1", 2028.52, 125.0], ["TopMetal1", 2028.52, 225.0], ["TopMetal1", 2028.52, 325.0], ["TopMetal1", 2028.52, 425.0], ["TopMetal1", 2028.52, 525.0], ["TopMetal1", 2028.52, 625.0], ["TopMetal1", 2028.52, 725.0], ["TopMetal1", 2028.52, 825.0], ["TopMetal1", 2028.52, 925.0], ["TopMetal1", 2104.12, 25.0], ["TopMetal1", 2104.12, 125.0], ["TopMetal1", 2104.12, 225.0], ["TopMetal1", 2104.12, 325.0], ["TopMetal1", 2104.12, 425.0], ["TopMetal1", 2104.12, 525.0], ["TopMetal1", 2104.12, 625.0], ["TopMetal1", 2104.12, 725.0], ["TopMetal1", 2104.12, 825.0], ["TopMetal1", 2104.12, 925.0], ["TopMetal1", 2179.72, 25.0], ["TopMetal1", 2179.72, 125.0], ["TopMetal1", 2179.72, 225.0], ["TopMetal1", 2179.72, 325.0], ["TopMetal1", 2179.72, 425.0], ["TopMetal1", 2179.72, 525.0], ["TopMetal1", 2179.72, 625.0], ["TopMetal1", 2179.72, 725.0], ["TopMetal1", 2179.72, 825.0], ["TopMetal1", 2179.72, 925.0], ["TopMetal1", 2255.32, 25.0], ["TopMetal1", 2255.32, 125.0], ["TopMetal1", 2255.32, 225.0], ["TopMetal1", 2255.32, 325.0], ["TopMetal1", 2255.32, 425.0], ["TopMetal1", 2255.32, 525.0], ["TopMetal1", 2255.32, 625.0], ["TopMetal1", 2255.32, 725.0], ["TopMetal1", 2255.32, 825.0], ["TopMetal1", 2255.32, 925.0], ["TopMetal1", 2330.92, 25.0], ["TopMetal1", 2330.92, 125.0], ["TopMetal1", 2330.92, 225.0], ["TopMetal1", 2330.92, 325.0], ["TopMetal1", 2330.92, 425.0], ["TopMetal1", 2330.92, 525.0], ["TopMetal1", 2330.92, 625.0], ["TopMetal1", 2330.92, 725.0], ["TopMetal1", 2330.92, 825.0], ["TopMetal1", 2330.92, 925.0], ["TopMetal1", 2406.52, 25.0], ["TopMetal1", 2406.52, 125.0], ["TopMetal1", 2406.52, 225.0], ["TopMetal1", 2406.52, 325.0], ["TopMetal1", 2406.52, 425.0], ["TopMetal1", 2406.52, 525.0], ["TopMetal1", 2406.52, 625.0], ["TopMetal1", 2406.52, 725.0], ["TopMetal1", 2406.52, 825.0], ["TopMetal1", 2406.52, 925.0], ["TopMetal1", 2482.12, 25.0], ["TopMetal1", 2482.12, 125.0], ["TopMetal1", 2482.12, 225.0], ["TopMetal1", 2482.12, 325.0], ["TopMetal1", 2482.12, 425.0], ["TopMetal1", 2482.12, 525.0], ["TopMetal1", 2482.12, 625.0], ["TopMetal1", 2482.12, 725.0], ["TopMetal1", 2482.12, 825.0], ["TopMetal1", 2482.12, 925.0], ["TopMetal1", 2557.72, 25.0], ["TopMetal1", 2557.72, 125.0], ["TopMetal1", 2557.72, 225.0], ["TopMetal1", 2557.72, 325.0], ["TopMetal1", 2557.72, 425.0], ["TopMetal1", 2557.72, 525.0], ["TopMetal1", 2557.72, 625.0], ["TopMetal1", 2557.72, 725.0], ["TopMetal1", 2557.72, 825.0], ["TopMetal1", 2557.72, 925.0], ["TopMetal1", 2633.32, 25.0], ["TopMetal1", 2633.32, 125.0], ["TopMetal1", 2633.32, 225.0], ["TopMetal1", 2633.32, 325.0], ["TopMetal1", 2633.32, 425.0], ["TopMetal1", 2633.32, 525.0], ["TopMetal1", 2633.32, 625.0], ["TopMetal1", 2633.32, 725.0], ["TopMetal1", 2633.32, 825.0], ["TopMetal1", 2633.32, 925.0], ["TopMetal1", 2708.92, 25.0], ["TopMetal1", 2708.92, 125.0], ["TopMetal1", 2708.92, 225.0], ["TopMetal1", 2708.92, 325.0], ["TopMetal1", 2708.92, 425.0], ["TopMetal1", 2708.92, 525.0], ["TopMetal1", 2708.92, 625.0], ["TopMetal1", 2708.92, 725.0], ["TopMetal1", 2708.92, 825.0], ["TopMetal1", 2708.92, 925.0], ["TopMetal1", 2784.52, 25.0], ["TopMetal1", 2784.52, 125.0], ["TopMetal1", 2784.52, 225.0], ["TopMetal1", 2784.52, 325.0], ["TopMetal1", 2784.52, 425.0], ["TopMetal1", 2784.52, 525.0], ["TopMetal1", 2784.52, 625.0], ["TopMetal1", 2784.52, 725.0], ["TopMetal1", 2784.52, 825.0], ["TopMetal1", 2784.52, 925.0], ["TopMetal1", 2860.12, 25.0], ["TopMetal1", 2860.12, 125.0], ["TopMetal1", 2860.12, 225.0], ["TopMetal1", 2860.12, 325.0], ["TopMetal1", 2860.12, 425.0], ["TopMetal1", 2860.12, 525.0], ["TopMetal1", 2860.12, 625.0], ["TopMetal1", 2860.12, 725.0], ["TopMetal1", 2860.12, 825.0], ["TopMetal1", 2860.12, 925.0], ["TopMetal1", 2935.72, 25.0], ["TopMetal1", 2935.72, 125.0], ["TopMetal1", 2935.72, 225.0], ["TopMetal1", 2935.72, 325.0], ["TopMetal1", 2935.72, 425.0], ["TopMetal1", 2935.72, 525.0], ["TopMetal1", 2935.72, 625.0], ["TopMetal1", 2935.72, 725.0], ["TopMetal1", 2935.72, 825.0], ["TopMetal1", 2935.72, 925.0], ["TopMetal1", 3011.32, 25.0], ["TopMetal1", 3011.32, 125.0], ["TopMetal1", 3011.32, 225.0], ["TopMetal1", 3011.32, 325.0], ["TopMetal1", 3011.32, 425.0], ["TopMetal1", 3011.32, 525.0], ["TopMetal1", 3011.32, 625.0], ["TopMetal1", 3011.32, 725.0], ["TopMetal1", 3011.32, 825.0], ["TopMetal1", 3011.32, 925.0], ["TopMetal1", 3086.92, 25.0], ["TopMetal1", 3086.92, 125.0], ["TopMetal1", 3086.92, 225.0], ["TopMetal1", 3086.92, 325.0], ["TopMetal1", 3086.92, 425.0], ["TopMetal1", 3086.92, 525.0], ["TopMetal1", 3086.92, 625.0], ["TopMetal1", 3086.92, 725.0], ["TopMetal1", 3086.92, 825.0], ["TopMetal1", 3086.92, 925.0], ["TopMetal1", 3162.52, 25.0], ["TopMetal1", 3162.52, 125.0], ["TopMetal1", 3162.52, 225.0], ["TopMetal1", 3162.52, 325.0], ["TopMetal1", 3162.52, 425.0], ["TopMetal1", 3162.52, 525.0], ["TopMetal1", 3162.52, 625.0], ["TopMetal1", 3162.52, 725.0], ["TopMetal1", 3162.52, 825.0], ["TopMetal1", 3162.52, 925.0], ["TopMetal1", 3238.12, 25.0], ["TopMetal1", 3238.12, 125.0], ["TopMetal1", 3238.12, 225.0], ["TopMetal1", 3238.12, 325.0], ["TopMetal1", 3238.12, 425.0], ["TopMetal1", 3238.12, 525.0], ["TopMetal1", 3238.12, 625.0], ["TopMetal1", 3238.12, 725.0], ["TopMetal1", 3238.12, 825.0], ["TopMetal1", 3238.12, 925.0], ["TopMetal1", 3313.72, 25.0], ["TopMetal1", 3313.72, 125.0], ["TopMetal1", 3313.72, 225.0], ["TopMetal1", 3313.72, 325.0], ["TopMetal1", 3313.72, 425.0], ["TopMetal1", 3313.72, 525.0], ["TopMetal1", 3313.72, 625.0], ["TopMetal1", 3313.72, 725.0], ["TopMetal1", 3313.72, 825.0], ["TopMetal1", 3313.72, 925.0], ["TopMetal1", 3389.32, 25.0], ["TopMetal1", 3389.32, 125.0], ["TopMetal1", 3389.32, 225.0], ["TopMetal1", 3389.32, 325.0], ["TopMetal1", 3389.32, 425.0], ["TopMetal1", 3389.32, 525.0], ["TopMetal1", 3389.32, 625.0], ["TopMetal1", 3389.32, 725.0], ["TopMetal1", 3389.32, 825.0], ["TopMetal1", 3389.32, 925.0], ["TopMetal1", 3464.92, 25.0], ["TopMetal1", 3464.92, 125.0], ["TopMetal1", 3464.92, 225.0], ["TopMetal1", 3464.92, 325.0], ["TopMetal1", 3464.92, 425.0], ["TopMetal1", 3464.92, 525.0], ["TopMetal1", 3464.92, 625.0], ["TopMetal1", 3464.92, 725.0], ["TopMetal1", 3464.92, 825.0], ["TopMetal1", 3464.92, 925.0], ["TopMetal1", 3540.52, 25.0], ["TopMetal1", 3540.52, 125.0], ["TopMetal1", 3540.52, 225.0], ["TopMetal1", 3540.52, 325.0], ["TopMetal1", 3540.52, 425.0], ["TopMetal1", 3540.52, 525.0], ["TopMetal1", 3540.52, 625.0], ["TopMetal1", 3540.52, 725.0], ["TopMetal1", 3540.52, 825.0], ["TopMetal1", 3540.52, 925.0], ["TopMetal1", 3616.12, 25.0], ["TopMetal1", 3616.12, 125.0], ["TopMetal1", 3616.12, 225.0], ["TopMetal1", 3616.12, 325.0], ["TopMetal1", 3616.12, 425.0], ["TopMetal1", 3616.12, 525.0], ["TopMetal1", 3616.12, 625.0], ["TopMetal1", 3616.12, 725.0], ["TopMetal1", 3616.12, 825.0], ["TopMetal1", 3616.12, 925.0], ["TopMetal1", 3691.72, 25.0], ["TopMetal1", 3691.72, 125.0], ["TopMetal1", 3691.72, 225.0], ["TopMetal1", 3691.72, 325.0], ["TopMetal1", 3691.72, 425.0], ["TopMetal1", 3691.72, 525.0], ["TopMetal1", 3691.72, 625.0], ["TopMetal1", 3691.72, 725.0], ["TopMetal1", 3691.72, 825.0], ["TopMetal1", 3691.72, 925.0], ["TopMetal1", 3767.32, 25.0], ["TopMetal1", 3767.32, 125.0], ["TopMetal1", 3767.32, 225.0], ["TopMetal1", 3767.32, 325.0], ["TopMetal1", 3767.32, 425.0], ["TopMetal1", 3767.32, 525.0], ["TopMetal1", 3767.32, 625.0], ["TopMetal1", 3767.32, 725.0], ["TopMetal1", 3767.32, 825.0], ["TopMetal1", 3767.32, 925.0], ["TopMetal1", 3842.92, 25.0], ["TopMetal1", 3842.92, 125.0], ["TopMetal1", 3842.92, 225.0], ["TopMetal1", 3842.92, 325.0], ["TopMetal1", 3842.92, 425.0], ["TopMetal1", 3842.92, 525.0], ["TopMetal1", 3842.92, 625.0], ["TopMetal1", 3842.92, 725.0], ["TopMetal1", 3842.92, 825.0], ["TopMetal1", 3842.92, 925.0]]
sources.VSS = [["TopMetal1", 25.12, 75.0], ["TopMetal1", 25.12, 175.0], ["TopMetal1", 25.12, 275.0], ["TopMetal1", 25.12, 375.0], ["TopMetal1", 25.12, 475.0], ["TopMetal1", 25.12, 575.0], ["TopMetal1", 25.12, 675.0], ["TopMetal1", 25.12, 775.0], ["TopMetal1", 25.12, 875.0], ["TopMetal1", 25.12, 975.0], ["TopMetal1", 100.72, 75.0], ["TopMetal1", 100.72, 175.0], ["TopMetal1", 100.72, 275.0], ["TopMetal1", 100.72, 375.0], ["TopMetal1", 100.72, 475.0], ["TopMetal1", 100.72, 575.0], ["TopMetal1", 100.72, 675.0], ["TopMetal1", 100.72, 775.0], ["TopMetal1", 100.72, 875.0], ["TopMetal1", 100.72, 975.0], ["TopMetal1", 176.32, 75.0], ["TopMetal1", 176.32, 175.0], ["TopMetal1", 176.32, 275.0], ["TopMetal1", 176.32, 375.0], ["TopMetal1", 176.32, 475.0], ["TopMetal1", 176.32, 575.0], ["TopMetal1", 176.32, 675.0], ["TopMetal1", 176.32, 775.0], ["TopMetal1", 176.32, 875.0], ["TopMetal1", 176.32, 975.0], ["TopMetal1", 251.92, 75.0], ["TopMetal1", 251.92, 175.0], ["TopMetal1", 251.92, 275.0], ["TopMetal1", 251.92, 375.0], ["TopMetal1", 251.92, 475.0], ["TopMetal1", 251.92, 575.0], ["TopMetal1", 251.92, 675.0], ["TopMetal1", 251.92, 775.0], ["TopMetal1", 251.92, 875.0], ["TopMetal1", 251.92, 975.0], ["TopMetal1", 327.52, 75.0], ["TopMetal1", 327.52, 175.0], ["TopMetal1", 327.52, 275.0], ["TopMetal1", 327.52, 375.0], ["TopMetal1", 327.52, 475.0], ["TopMetal1", 327.52, 575.0], ["TopMetal1", 327.52, 675.0], ["TopMetal1", 327.52, 775.0], ["TopMetal1", 327.52, 875.0], ["TopMetal1", 327.52, 975.0], ["TopMetal1", 403.12, 75.0], ["TopMetal1", 403.12, 175.0], ["TopMetal1", 403.12, 275.0], ["TopMetal1", 403.12, 375.0], ["TopMetal1", 403.12, 475.0], ["TopMetal1", 403.12, 575.0], ["TopMetal1", 403.12, 675.0], ["TopMetal1", 403.12, 775.0], ["TopMetal1", 403.12, 875.0], ["TopMetal1", 403.12, 975.0], ["TopMetal1", 478.72, 75.0], ["TopMetal1", 478.72, 175.0], ["TopMetal1", 478.72, 275.0], ["TopMetal1", 478.72, 375.0], ["TopMetal1", 478.72, 475.0], ["TopMetal1", 478.72, 575.0], ["TopMetal1", 478.72, 675.0], ["TopMetal1", 478.72, 775.0], ["TopMetal1", 478.72, 875.0], ["TopMetal1", 478.72, 975.0], ["TopMetal1", 554.32, 75.0], ["TopMetal1", 554.32, 175.0], ["TopMetal1", 554.32, 275.0], ["TopMetal1", 554.32, 375.0], ["TopMetal1", 554.32, 475.0], ["TopMetal1", 554.32, 575.0], ["TopMetal1", 554.32, 675.0], ["TopMetal1", 554.32, 775.0], ["TopMetal1", 554.32, 875.0], ["TopMetal1", 554.32, 975.0], ["TopMetal1", 629.92, 75.0], ["TopMetal1", 629.92, 175.0], ["TopMetal1", 629.92, 275.0], ["TopMetal1", 629.92, 375.0], ["TopMetal1", 629.92, 475.0], ["TopMetal1", 629.92, 575.0], ["TopMetal1", 629.92, 675.0], ["TopMetal1", 629.92, 775.0], ["TopMetal1", 629.92, 875.0], ["TopMetal1", 629.92, 975.0], ["TopMetal1", 705.52, 75.0], ["TopMetal1", 705.52, 175.0], ["TopMetal1", 705.52, 275.0], ["TopMetal1", 705.52, 375.0], ["TopMetal1", 705.52, 475.0], ["TopMetal1", 705.52, 575.0], ["TopMetal1", 705.52, 675.0], ["TopMetal1", 705.52, 775.0], ["TopMetal1", 705.52, 875.0], ["TopMetal1", 705.52, 975.0], ["TopMetal1", 781.12, 75.0], ["TopMetal1", 781.12, 175.0], ["TopMetal1", 781.12, 275.0], ["TopMetal1", 781.12, 375.0], ["TopMetal1", 781.12, 475.0], ["TopMetal1", 781.12, 575.0], ["TopMetal1", 781.12, 675.0], ["TopMetal1", 781.12, 775.0], ["TopMetal1", 781.12, 875.0], ["TopMetal1", 781.12, 975.0], ["TopMetal1", 856.72, 75.0], ["TopMetal1", 856.72, 175.0], ["TopMetal1", 856.72, 275.0], ["TopMetal1", 856.72, 375.0], ["TopMetal1", 856.72, 475.0], ["TopMetal1", 856.72, 575.0], ["TopMetal1", 856.72, 675.0], ["TopMetal1", 856.72, 775.0], ["TopMetal1", 856.72, 875.0], ["TopMetal1", 856.72, 975.0], ["TopMetal1", 932.32, 75.0], ["TopMetal1", 932.32, 175.0], ["TopMetal1", 932.32, 275.0], ["TopMetal1", 932.32, 375.0], ["TopMetal1", 932.32, 475.0], ["TopMetal1", 932.32, 575.0], ["TopMetal1", 932.32, 675.0], ["TopMetal1", 932.32, 775.0], ["TopMetal1", 932.32, 875.0], ["TopMetal1", 932.32, 975.0], ["TopMetal1", 1007.92, 75.0], ["TopMetal1", 1007.92, 175.0], ["TopMetal1", 1007.92, 275.0], ["TopMetal1", 1007.92, 375.0], ["TopMetal1", 1007.92, 475.0], ["TopMetal1", 1007.92, 575.0], ["TopMetal1", 1007.92, 675.0], ["TopMetal1", 1007.92, 775.0], ["TopMetal1", 1007.92, 875.0], ["TopMetal1", 1007.92, 975.0], ["TopMetal1", 1083.52, 75.0], ["TopMetal1", 1083.52, 175.0], ["TopMetal1", 1083.52, 275.0], ["TopMetal1", 1083.52, 375.0], ["TopMetal1", 1083.52, 475.0], ["TopMetal1", 1083.52, 575.0], ["TopMetal1", 1083.52, 675.0], ["TopMetal1", 1083.52, 775.0], ["TopMetal1", 1083.52, 875.0], ["TopMetal1", 1083.52, 975.0], ["TopMetal1", 1159.12, 75.0], ["TopMetal1", 1159.12, 175.0], ["TopMetal1", 1159.12, 275.0], ["TopMetal1", 1159.12, 375.0], ["TopMetal1", 1159.12, 475.0], ["TopMetal1", 1159.12, 575.0], ["TopMetal1", 1159.12, 675.0], ["TopMetal1", 1159.12, 775.0], ["TopMetal1", 1159.12, 875.0], ["TopMetal1", 1159.12, 975.0], ["TopMetal1", 1234.72, 75.0], ["TopMetal1", 1234.72, 175.0], ["TopMetal1", 1234.72, 275.0], ["TopMetal1", 1234.72, 375.0], ["TopMetal1", 1234.72, 475.0], ["TopMetal1", 1234.72, 575.0], ["TopMetal1", 1234.72, 675.0], ["TopMetal1", 1234.72, 775.0], ["TopMetal1", 1234.72, 875.0], ["TopMetal1", 1234.72, 975.0], ["TopMetal1", 1310.32, 75.0], ["TopMetal1", 1310.32, 175.0], ["TopMetal1", 1310.32, 275.0], ["TopMetal1", 1310.32, 375.0], ["TopMetal1", 1310.32, 475.0], ["TopMetal1", 1310.32, 575.0], ["TopMetal1", 1310.32, 675.0], ["TopMetal1", 1310.32, 775.0], ["TopMetal1", 1310.32, 875.0], ["TopMetal1", 1310.32, 975.0], ["TopMetal1", 1385.92, 75.0], ["TopMetal1", 1385.92, 175.0], ["TopMetal1", 1385.92, 275.0], ["TopMetal1", 1385.92, 375.0], ["TopMetal1", 1385.92, 475.0], ["TopMetal1", 1385.92, 575.0], ["TopMetal1", 1385.92, 675.0], ["TopMetal1", 1385.92, 775.0], ["TopMetal1", 1385.92, 875.0], ["TopMetal1", 1385.92, 975.0], ["TopMetal1", 1461.52, 75.0], ["TopMetal1", 1461.52, 175.0], ["TopMetal1", 1461.52, 275.0], ["TopMetal1", 1461.52, 375.0], ["TopMetal1", 1461.52, 475.0], ["TopMetal1", 1461.52, 575.0], ["TopMetal1", 1461.52, 675.0], ["TopMetal1", 1461.52, 775.0], ["TopMetal1", 1461.52, 875.0], ["TopMetal1", 1461.52, 975.0], ["TopMetal1", 1537.12, 75.0], ["TopMetal1", 1537.12, 175.0], ["TopMetal1", 1537.12, 275.0], ["TopMetal1", 1537.12, 375.0], ["TopMetal1", 1537.12, 475.0], ["TopMetal1", 1537.12, 575.0], ["TopMetal1", 1537.12, 675.0], ["TopMetal1", 1537.12, 775.0], ["TopMetal1", 1537.12, 875.0], ["TopMetal1", 1537.12, 975.0], ["TopMetal1", 1612.72, 75.0], ["TopMetal1", 1612.72, 175.0], ["TopMetal1", 1612.72, 275.0], ["TopMetal1", 1612.72, 375.0], ["TopMetal1", 1612.72, 475.0], ["TopMetal1", 1612.72, 575.0], ["TopMetal1", 1612.72, 675.0], ["TopMetal1", 1612.72, 775.0], ["TopMetal1", 1612.72, 875.0], ["TopMetal1", 1612.72, 975.0], ["TopMetal1", 1688.32, 75.0], ["TopMetal1", 1688.32, 175.0], ["TopMetal1", 1688.32, 275.0], ["TopMetal1", 1688.32, 375.0], ["TopMetal1", 1688.32, 475.0], ["TopMetal1", 1688.32, 575.0], ["TopMetal1", 1688.32, 675.0], ["TopMetal1", 1688.32, 775.0], ["TopMetal1", 1688.32, 875.0], ["TopMetal1", 1688.32, 975.0], ["TopMetal1", 1763.92, 75.0], ["TopMetal1", 1763.92, 175.0], ["TopMetal1", 1763.92, 275.0], ["TopMetal1", 1763.92, 375.0], ["TopMetal1", 1763.92, 475.0], ["TopMetal1", 1763.92, 575.0], ["TopMetal1", 1763.92, 675.0], ["TopMetal1", 1763.92, 775.0], ["TopMetal1", 1763.92, 875.0], ["TopMetal1", 1763.92, 975.0], ["TopMetal1", 1839.52, 75.0], ["TopMetal1", 1839.52, 175.0], ["TopMetal1", 1839.52, 275.0], ["TopMetal1", 1839.52, 375.0], ["TopMetal1", 1839.52, 475.0], ["TopMetal1", 1839.52, 575.0], ["TopMetal1", 1839.52, 675.0], ["TopMetal1", 1839.52, 775.0], ["TopMetal1", 1839.52, 875.0], ["TopMetal1", 1839.52, 975.0], ["TopMetal1", 1915.12, 75.0], ["TopMetal1", 1915.12, 175.0], ["TopMetal1", 1915.12, 275.0], ["TopMetal1", 1915.12, 375.0], ["TopMetal1", 1915.12, 475.0], ["TopMetal1", 1915.12, 575.0], ["TopMetal1", 1915.12, 675.0], ["TopMetal1", 1915.12, 775.0], ["TopMetal1", 1915.12, 875.0], ["TopMetal1", 1915.12, 975.0], ["TopMetal1", 1990.72, 75.0], ["TopMetal1", 1990.72, 175.0], ["TopMetal1", 1990.72, 275.0], ["TopMetal1", 1990.72, 375.0], ["TopMetal1", 1990.72, 475.0], ["TopMetal1", 1990.72, 575.0], ["TopMetal1", 1990.72, 675.0], ["TopMetal1", 1990.72, 775.0], ["TopMetal1", 1990.72, 875.0], ["TopMetal1", 1990.72, 975.0], ["TopMetal1", 2066.32, 75.0], ["TopMetal1", 2066.32, 175.0], ["TopMetal1", 2066.32, 275.0], ["TopMetal1", 2066.32, 375.0], ["TopMetal1", 2066.32, 475.0], ["TopMetal1", 2066.32, 575.0], ["TopMetal1", 2066.32, 675.0], ["TopMetal1", 2066.32, 775.0], ["TopMetal1", 2066.32, 875.0], ["TopMetal1", 2066.32, 975.0], ["TopMetal1", 2141.92, 75.0], ["TopMetal1", 2141.92, 175.0], ["TopMetal1", 2141.92, 275.0], ["TopMetal1", 2141.92, 375.0], ["TopMetal1", 2141.92, 475.0], ["TopMetal1", 2141.92, 575.0], ["TopMetal1", 2141.92, 675.0], ["TopMetal1", 2141.92, 775.0], ["TopMetal1", 2141.92, 875.0], ["TopMetal1", 2141.92, 975.0], ["TopMetal1", 2217.52, 75.0], ["TopMetal1", 2217.52, 175.0], ["TopMetal1", 2217.52, 275.0], ["TopMetal1", 2217.52, 375.0], ["TopMetal1", 2217.52, 475.0], ["TopMetal1", 2217.52, 575.0], ["TopMetal1", 2217.52, 675.0], ["TopMetal1", 2217.52, 775.0], ["TopMetal1", 2217.52, 875.0], ["TopMetal1", 2217.52, 975.0], ["TopMetal1", 2293.12, 75.0], ["TopMetal1", 2293.12, 175.0], ["TopMetal1", 2293.12, 275.0], ["TopMetal1", 2293.12, 375.0], ["TopMetal1", 2293.12, 475.0], ["TopMetal1", 2293.12, 575.0], ["TopMetal1", 2293.12, 675.0], ["TopMetal1", 2293.12, 775.0], ["TopMetal1", 2293.12, 875.0], ["TopMetal1", 2293.12, 975.0], ["TopMetal1", 2368.72, 75.0], ["TopMetal1", 2368.72, 175.0], ["TopMetal1", 2368.72, 275.0], ["TopMetal1", 2368.72, 375.0], ["TopMetal1", 2368.72, 475.0], ["TopMetal1", 2368.72, 575.0], ["TopMetal1", 2368.72, 675.0], ["TopMetal1", 2368.72, 775.0], ["TopMetal1", 2368.72, 875.0], ["TopMetal1", 2368.72, 975.0], ["TopMetal1", 2444.32, 75.0], ["TopMetal1", 2444.32, 175.0], ["TopMetal1", 2444.32, 275.0], ["TopMetal1", 2444.32, 375.0], ["TopMetal1", 2444.32, 475.0], ["TopMetal1", 2444.32, 575.0], ["TopMetal1", 2444.32, 675.0], ["TopMetal1", 2444.32, 775.0], ["TopMetal1", 2444.32, 875.0], ["TopMetal1", 2444.32, 975.0], ["TopMetal1", 2519.92, 75.0], ["TopMetal1", 2519.92, 175.0], ["TopMetal1", 2519.92, 275.0], ["TopMetal1", 2519.92, 375.0], ["TopMetal1", 2519.92, 475.0], ["TopMetal1", 2519.92, 575.0], ["TopMetal1", 2519.92, 675.0], ["TopMetal1", 2519.92, 775.0], ["TopMetal1", 2519.92, 875.0], ["TopMetal1", 2519.92, 975.0], ["TopMetal1", 2595.52, 75.0], ["TopMetal1", 2595.52, 175.0], ["TopMetal1", 2595.52, 275.0], ["TopMetal1", 2595.52, 375.0], ["TopMetal1", 2595.52, 475.0], ["TopMetal1", 2595.52, 575.0], ["TopMetal1", 2595.52, 675.0], ["TopMetal1", 2595.52, 775.0], ["TopMetal1", 2595.52, 875.0], ["TopMetal1", 2595.52, 975.0], ["TopMetal1", 2671.12, 75.0], ["TopMetal1", 2671.12, 175.0], ["TopMetal1", 2671.12, 275.0], ["TopMetal1", 2671.12, 375.0], ["TopMetal1", 2671.12, 475.0], ["TopMetal1", 2671.12, 575.0], ["TopMetal1", 2671.12, 675.0], ["TopMetal1", 2671.12, 775.0], ["TopMetal1", 2671.12, 875.0], ["TopMetal1", 2671.12, 975.0], ["TopMetal1", 2746.72, 75.0], ["TopMetal1", 2746.72, 175.0], ["TopMetal1", 2746.72, 275.0], ["TopMetal1", 2746.72, 375.0], ["TopMetal1", 2746.72, 475.0], ["TopMetal1", 2746.72, 575.0], ["TopMetal1", 2746.72, 675.0], ["TopMetal1", 2746.72, 775.0], ["TopMetal1", 2746.72, 875.0], ["TopMetal1", 2746.72, 975.0], ["TopMetal1", 2822.32, 75.0], ["TopMetal1", 2822.32, 175.0], ["TopMetal1", 2822.32, 275.0], ["TopMetal1", 2822.32, 375.0], ["TopMetal1", 2822.32, 475.0], ["TopMetal1", 2822.32, 575.0], ["TopMetal1", 2822.32, 675.0], ["TopMetal1", 2822.32, 775.0], ["TopMetal1", 2822.32, 875.0], ["TopMetal1", 2822.32, 975.0], ["TopMetal1", 2897.92, 75.0], ["TopMetal1", 2897.92, 175.0], ["TopMetal1", 2897.92, 275.0], ["TopMetal1", 2897.92, 375.0], ["TopMetal1", 2897.92, 475.0], ["TopMetal1", 2897.92, 575.0], ["TopMetal1", 2897.92, 675.0], ["TopMetal1", 2897.92, 775.0], ["TopMetal1", 2897.92, 875.0], ["TopMetal1", 2897.92, 975.0], ["TopMetal1", 2973.52, 75.0], ["TopMetal1", 2973.52, 175.0], ["TopMetal1", 2973.52, 275.0], ["TopMetal1", 2973.52, 375.0], ["TopMetal1", 2973.52, 475.0], ["TopMetal1", 2973.52, 575.0], ["TopMetal1", 2973.52, 675.0], ["TopMetal1", 2973.52, 775.0], ["TopMetal1", 2973.52, 875.0], ["TopMetal1", 2973.52, 975.0], ["TopMetal1", 3049.12, 75.0], ["TopMetal1", 3049.12, 175.0], ["TopMetal1", 3049.12, 275.0], ["TopMetal1", 3049.12, 375.0], ["TopMetal1", 3049.12, 475.0], ["TopMetal1", 3049.12, 575.0], ["TopMetal1", 3049.12, 675.0], ["TopMetal1", 3049.12, 775.0], ["TopMetal1", 3049.12, 875.0], ["TopMetal1", 3049.12, 975.0], ["TopMetal1", 3124.72, 75.0], ["TopMetal1", 3124.72, 175.0], ["TopMetal1", 3124.72, 275.0], ["TopMetal1", 3124.72, 375.0], ["TopMetal1", 3124.72, 475.0], ["TopMetal1", 3124.72, 575.0], ["TopMetal1", 3124.72, 675.0], ["TopMetal1", 3124.72, 775.0], ["TopMetal1", 3124.72, 875.0], ["TopMetal1", 3124.72, 975.0], ["TopMetal1", 3200.32, 75.0], ["TopMetal1", 3200.32, 175.0], ["TopMetal1", 3200.32, 275.0], ["TopMetal1", 3200.32, 375.0], ["TopMetal1", 3200.32, 475.0], ["TopMetal1", 3200.32, 575.0], ["TopMetal1", 3200.32, 675.0], ["TopMetal1", 3200.32, 775.0], ["TopMetal1", 3200.32, 875.0], ["TopMetal1", 3200.32, 975.0], ["TopMetal1", 3275.92, 75.0], ["TopMetal1", 3275.92, 175.0], ["TopMetal1", 3275.92, 275.0], ["TopMetal1", 3275.92, 375.0], ["TopMetal1", 3275.92, 475.0], ["TopMetal1", 3275.92, 575.0], ["TopMetal1", 3275.92, 675.0], ["TopMetal1", 3275.92, 775.0], ["TopMetal1", 3275.92, 875.0], ["TopMetal1", 3275.92, 975.0], ["TopMetal1", 3351.52, 75.0], ["TopMetal1", 3351.52, 175.0], ["TopMetal1", 3351.52, 275.0], ["TopMetal1", 3351.52, 375.0], ["TopMetal1", 3351.52, 475.0], ["TopMetal1", 3351.52, 575.0], ["TopMetal1", 3351.52, 675.0], ["TopMetal1", 3351.52, 775.0], ["TopMetal1", 3351.52, 875.0], ["TopMetal1", 3351.52, 975.0], ["TopMetal1", 3427.12, 75.0], ["TopMetal1", 3427.12, 175.0], ["TopMetal1", 3427.12, 275.0], ["TopMetal1", 3427.12, 375.0], ["TopMetal1", 3427.12, 475.0], ["TopMetal1", 3427.12, 575.0], ["TopMetal1", 3427.12, 675.0], ["TopMetal1", 3427.12, 775.0], ["TopMetal1", 3427.12, 875.0], ["TopMetal1", 3427.12, 975.0], ["TopMetal1", 3502.72, 75.0], ["TopMetal1", 3502.72, 175.0], ["TopMetal1", 3502.72, 275.0], ["TopMetal1", 3502.72, 375.0], ["TopMetal1", 3502.72, 475.0], ["TopMetal1", 3502.72, 575.0], ["TopMetal1", 3502.72, 675.0], ["TopMetal1", 3502.72, 775.0], ["TopMetal1", 3502.72, 875.0], ["TopMetal1", 3502.72, 975.0], ["TopMetal1", 3578.32, 75.0], ["TopMetal1", 3578.32, 175.0], ["TopMetal1", 3578.32, 275.0], ["TopMetal1", 3578.32, 375.0], ["TopMetal1", 3578.32, 475.0], ["TopMetal1", 3578.32, 575.0], ["TopMetal1", 3578.32, 675.0], ["TopMetal1", 3578.32, 775.0], ["TopMetal1", 3578.32, 875.0], ["TopMetal1", 3578.32, 975.0], ["TopMetal1", 3653.92, 75.0], ["TopMetal1", 3653.92, 175.0], ["TopMetal1", 3653.92, 275.0], ["TopMetal1", 3653.92, 375.0], ["TopMetal1", 3653.92, 475.0], ["TopMetal1", 3653.92, 575.0], ["TopMetal1", 3653.92, 675.0], ["TopMetal1", 3653.92, 775.0], ["TopMetal1", 3653.92, 875.0], ["TopMetal1", 3653.92, 975.0], ["TopMetal1", 3729.52, 75.0], ["TopMetal1", 3729.52, 175.0], ["TopMetal1", 3729.52, 275.0], ["TopMetal1", 3729.52, 375.0], ["TopMetal1", 3729.52, 475.0], ["TopMetal1", 3729.52, 575.0], ["TopMetal1", 3729.52, 675.0], ["TopMetal1", 3729.52, 775.0], ["TopMetal1", 3729.52, 875.0], ["TopMetal1", 3729.52, 975.0], ["TopMetal1", 3805.12, 75.0], ["TopMetal1", 3805.12, 175.0], ["TopMetal1", 3805.12, 275.0], ["TopMetal1", 3805.12, 375.0], ["TopMetal1", 3805.12, 475.0], ["TopMetal1", 3805.12, 575.0], ["TopMetal1", 3805.12, 675.0], ["TopMetal1", 3805.12, 775.0], ["TopMetal1", 3805.12, 875.0], ["TopMetal1", 3805.12, 975.0], ["TopMetal1", 3880.72, 75.0], ["TopMetal1", 3880.72, 175.0], ["TopMetal1", 3880.72, 275.0], ["TopMetal1", 3880.72, 375.0], ["TopMetal1", 3880.72, 475.0], ["TopMetal1", 3880.72, 575.0], ["TopMetal1", 3880.72, 675.0], ["TopMetal1", 3880.72, 775.0], ["TopMetal1", 3880.72, 875.0], ["TopMetal1", 3880.72, 975.0]]
