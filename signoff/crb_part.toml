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
  "rtl/crb_sync.sv",
  "rtl/crb_reset_sync.sv",
  "rtl/crb_core_reset_sync.sv",
  "rtl/crb_clock_mux.sv",
  "rtl/crb_top_regs.sv",
  "rtl/crb_top_bridge.sv",
  "rtl/crb_top_sequencer.sv",
  "rtl/crb_top_bist.sv",
  "rtl/crb_top_tap.sv",
  "rtl/crb_top_output.sv",
  "rtl/crb_top.sv",
  "tb/crb_tb_pkg.sv",
  "tb/crb_array_model.sv",
  "tb/crb_axi_master.sv",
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

# rst_n is driven by a tap register of the top's core reset synchronizer.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.9]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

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
# The sources are the crossings of the partition's TopMetal1 straps with an assumed chip
# TopMetal2 grid of 100 um pitch.
[power]
workload = "test=workload"
# Generated by scripts/power_sources.py --width 952.8 --bottom 7.34 --top 794.02
sources.VDD = [["TopMetal1", 61.0, 25.0], ["TopMetal1", 61.0, 125.0], ["TopMetal1", 61.0, 225.0], ["TopMetal1", 61.0, 325.0], ["TopMetal1", 61.0, 425.0], ["TopMetal1", 61.0, 525.0], ["TopMetal1", 61.0, 625.0], ["TopMetal1", 61.0, 725.0], ["TopMetal1", 136.6, 25.0], ["TopMetal1", 136.6, 125.0], ["TopMetal1", 136.6, 225.0], ["TopMetal1", 136.6, 325.0], ["TopMetal1", 136.6, 425.0], ["TopMetal1", 136.6, 525.0], ["TopMetal1", 136.6, 625.0], ["TopMetal1", 136.6, 725.0], ["TopMetal1", 212.2, 25.0], ["TopMetal1", 212.2, 125.0], ["TopMetal1", 212.2, 225.0], ["TopMetal1", 212.2, 325.0], ["TopMetal1", 212.2, 425.0], ["TopMetal1", 212.2, 525.0], ["TopMetal1", 212.2, 625.0], ["TopMetal1", 212.2, 725.0], ["TopMetal1", 287.8, 25.0], ["TopMetal1", 287.8, 125.0], ["TopMetal1", 287.8, 225.0], ["TopMetal1", 287.8, 325.0], ["TopMetal1", 287.8, 425.0], ["TopMetal1", 287.8, 525.0], ["TopMetal1", 287.8, 625.0], ["TopMetal1", 287.8, 725.0], ["TopMetal1", 363.4, 25.0], ["TopMetal1", 363.4, 125.0], ["TopMetal1", 363.4, 225.0], ["TopMetal1", 363.4, 325.0], ["TopMetal1", 363.4, 425.0], ["TopMetal1", 363.4, 525.0], ["TopMetal1", 363.4, 625.0], ["TopMetal1", 363.4, 725.0], ["TopMetal1", 439.0, 25.0], ["TopMetal1", 439.0, 125.0], ["TopMetal1", 439.0, 225.0], ["TopMetal1", 439.0, 325.0], ["TopMetal1", 439.0, 425.0], ["TopMetal1", 439.0, 525.0], ["TopMetal1", 439.0, 625.0], ["TopMetal1", 439.0, 725.0], ["TopMetal1", 514.6, 25.0], ["TopMetal1", 514.6, 125.0], ["TopMetal1", 514.6, 225.0], ["TopMetal1", 514.6, 325.0], ["TopMetal1", 514.6, 425.0], ["TopMetal1", 514.6, 525.0], ["TopMetal1", 514.6, 625.0], ["TopMetal1", 514.6, 725.0], ["TopMetal1", 590.2, 25.0], ["TopMetal1", 590.2, 125.0], ["TopMetal1", 590.2, 225.0], ["TopMetal1", 590.2, 325.0], ["TopMetal1", 590.2, 425.0], ["TopMetal1", 590.2, 525.0], ["TopMetal1", 590.2, 625.0], ["TopMetal1", 590.2, 725.0], ["TopMetal1", 665.8, 25.0], ["TopMetal1", 665.8, 125.0], ["TopMetal1", 665.8, 225.0], ["TopMetal1", 665.8, 325.0], ["TopMetal1", 665.8, 425.0], ["TopMetal1", 665.8, 525.0], ["TopMetal1", 665.8, 625.0], ["TopMetal1", 665.8, 725.0], ["TopMetal1", 741.4, 25.0], ["TopMetal1", 741.4, 125.0], ["TopMetal1", 741.4, 225.0], ["TopMetal1", 741.4, 325.0], ["TopMetal1", 741.4, 425.0], ["TopMetal1", 741.4, 525.0], ["TopMetal1", 741.4, 625.0], ["TopMetal1", 741.4, 725.0], ["TopMetal1", 817.0, 25.0], ["TopMetal1", 817.0, 125.0], ["TopMetal1", 817.0, 225.0], ["TopMetal1", 817.0, 325.0], ["TopMetal1", 817.0, 425.0], ["TopMetal1", 817.0, 525.0], ["TopMetal1", 817.0, 625.0], ["TopMetal1", 817.0, 725.0], ["TopMetal1", 892.6, 25.0], ["TopMetal1", 892.6, 125.0], ["TopMetal1", 892.6, 225.0], ["TopMetal1", 892.6, 325.0], ["TopMetal1", 892.6, 425.0], ["TopMetal1", 892.6, 525.0], ["TopMetal1", 892.6, 625.0], ["TopMetal1", 892.6, 725.0]]
sources.VSS = [["TopMetal1", 23.2, 75.0], ["TopMetal1", 23.2, 175.0], ["TopMetal1", 23.2, 275.0], ["TopMetal1", 23.2, 375.0], ["TopMetal1", 23.2, 475.0], ["TopMetal1", 23.2, 575.0], ["TopMetal1", 23.2, 675.0], ["TopMetal1", 23.2, 775.0], ["TopMetal1", 98.8, 75.0], ["TopMetal1", 98.8, 175.0], ["TopMetal1", 98.8, 275.0], ["TopMetal1", 98.8, 375.0], ["TopMetal1", 98.8, 475.0], ["TopMetal1", 98.8, 575.0], ["TopMetal1", 98.8, 675.0], ["TopMetal1", 98.8, 775.0], ["TopMetal1", 174.4, 75.0], ["TopMetal1", 174.4, 175.0], ["TopMetal1", 174.4, 275.0], ["TopMetal1", 174.4, 375.0], ["TopMetal1", 174.4, 475.0], ["TopMetal1", 174.4, 575.0], ["TopMetal1", 174.4, 675.0], ["TopMetal1", 174.4, 775.0], ["TopMetal1", 250.0, 75.0], ["TopMetal1", 250.0, 175.0], ["TopMetal1", 250.0, 275.0], ["TopMetal1", 250.0, 375.0], ["TopMetal1", 250.0, 475.0], ["TopMetal1", 250.0, 575.0], ["TopMetal1", 250.0, 675.0], ["TopMetal1", 250.0, 775.0], ["TopMetal1", 325.6, 75.0], ["TopMetal1", 325.6, 175.0], ["TopMetal1", 325.6, 275.0], ["TopMetal1", 325.6, 375.0], ["TopMetal1", 325.6, 475.0], ["TopMetal1", 325.6, 575.0], ["TopMetal1", 325.6, 675.0], ["TopMetal1", 325.6, 775.0], ["TopMetal1", 401.2, 75.0], ["TopMetal1", 401.2, 175.0], ["TopMetal1", 401.2, 275.0], ["TopMetal1", 401.2, 375.0], ["TopMetal1", 401.2, 475.0], ["TopMetal1", 401.2, 575.0], ["TopMetal1", 401.2, 675.0], ["TopMetal1", 401.2, 775.0], ["TopMetal1", 476.8, 75.0], ["TopMetal1", 476.8, 175.0], ["TopMetal1", 476.8, 275.0], ["TopMetal1", 476.8, 375.0], ["TopMetal1", 476.8, 475.0], ["TopMetal1", 476.8, 575.0], ["TopMetal1", 476.8, 675.0], ["TopMetal1", 476.8, 775.0], ["TopMetal1", 552.4, 75.0], ["TopMetal1", 552.4, 175.0], ["TopMetal1", 552.4, 275.0], ["TopMetal1", 552.4, 375.0], ["TopMetal1", 552.4, 475.0], ["TopMetal1", 552.4, 575.0], ["TopMetal1", 552.4, 675.0], ["TopMetal1", 552.4, 775.0], ["TopMetal1", 628.0, 75.0], ["TopMetal1", 628.0, 175.0], ["TopMetal1", 628.0, 275.0], ["TopMetal1", 628.0, 375.0], ["TopMetal1", 628.0, 475.0], ["TopMetal1", 628.0, 575.0], ["TopMetal1", 628.0, 675.0], ["TopMetal1", 628.0, 775.0], ["TopMetal1", 703.6, 75.0], ["TopMetal1", 703.6, 175.0], ["TopMetal1", 703.6, 275.0], ["TopMetal1", 703.6, 375.0], ["TopMetal1", 703.6, 475.0], ["TopMetal1", 703.6, 575.0], ["TopMetal1", 703.6, 675.0], ["TopMetal1", 703.6, 775.0], ["TopMetal1", 779.2, 75.0], ["TopMetal1", 779.2, 175.0], ["TopMetal1", 779.2, 275.0], ["TopMetal1", 779.2, 375.0], ["TopMetal1", 779.2, 475.0], ["TopMetal1", 779.2, 575.0], ["TopMetal1", 779.2, 675.0], ["TopMetal1", 779.2, 775.0], ["TopMetal1", 854.8, 75.0], ["TopMetal1", 854.8, 175.0], ["TopMetal1", 854.8, 275.0], ["TopMetal1", 854.8, 375.0], ["TopMetal1", 854.8, 475.0], ["TopMetal1", 854.8, 575.0], ["TopMetal1", 854.8, 675.0], ["TopMetal1", 854.8, 775.0], ["TopMetal1", 930.4, 75.0], ["TopMetal1", 930.4, 175.0], ["TopMetal1", 930.4, 275.0], ["TopMetal1", 930.4, 375.0], ["TopMetal1", 930.4, 475.0], ["TopMetal1", 930.4, 575.0], ["TopMetal1", 930.4, 675.0], ["TopMetal1", 930.4, 775.0]]
