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

# ===========================================================================
# Decks
# ===========================================================================
# The kit's extra rules run on one core and had not finished after 95
# minutes on the partition, so they are left out as at a release.
[decks]
extra_rules = false

# ===========================================================================
# Structure
# ===========================================================================
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, transparent while the shift clock is low"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address's two low bits select nothing (AXI4-Lite with full-word strobes)"
