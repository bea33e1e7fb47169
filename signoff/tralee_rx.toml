include = "signoff/tralee_rx.limits.toml"
design = "designs/tralee_rx.json"

# ===========================================================================
# Files
# ===========================================================================
[files]
synth = "build/tralee_rx/synth/synth.v"
def   = "build/tralee_rx/route.def"
gds   = "build/tralee_rx/final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "wide"
sdc  = ["constraints/tralee_rx.sdc"]

[[mode]]
name = "nonly"
sdc  = ["constraints/tralee_rx.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tralee_rx.sdc"]

# ===========================================================================
# Port budgets outside the specification's functional modes
# ===========================================================================
# Scan ports take a quarter of the clock period in every mode. In shift the
# functional ports keep the fractions of their functional budgets.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "s868_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "s169_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "m_frame_*"
modes = ["shift"]
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ===========================================================================
# Memories and the partition
# ===========================================================================
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "det_group"
lef  = "build/det_group/views_route/det_group.lef"
gds  = "build/det_group/final.gds"
lib  = { slow = "build/det_group/views_route/det_group_slow.lib", typical = "build/det_group/views_route/det_group_typ.lib", fast = "build/det_group/views_route/det_group_fast.lib" }

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains stitched after it"
