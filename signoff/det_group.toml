include = "signoff/det_group.limits.toml"
design = "designs/det_group.json"

# ===========================================================================
# Files
# ===========================================================================
[files]
synth = "build/det_group/synth/synth.v"
def   = "build/det_group/final.def"
gds   = "build/det_group/final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "wide"
sdc  = ["constraints/det_group.sdc"]

[[mode]]
name = "nonly"
sdc  = ["constraints/det_group.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/det_group.sdc"]

# ===========================================================================
# Memories
# ===========================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains stitched after it"
