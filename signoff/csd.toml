include = "signoff/csd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/csd/1_synth.v"
odb = "build/csd/6_final.odb"
gds = "build/csd/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/csd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csd_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
