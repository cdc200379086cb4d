# Revision A0 of level ffe
include = "signoff/ffe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ffe/synth.v"
def = "build/ffe/final.def"
gds = "build/ffe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ffe_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after global placement"

[decks]
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and mclk registers"
