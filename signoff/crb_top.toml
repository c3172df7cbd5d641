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
