include = "signoff/trk_core.limits.toml"
design = "design.json"

[files]
synth = "build/synth/trk_core.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/trk_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_core_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flip-flops for scan flip-flops and stitches the chains after the first placement"
