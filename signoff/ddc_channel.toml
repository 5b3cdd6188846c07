# ============================================================================
# ddc_channel.toml  Sign-off configuration of the ddc_channel block
# ============================================================================
include = ["signoff/ddc_channel.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/ddc_channel/1_synth.v"
odb   = "build/ddc_channel/6_final.odb"
gds   = "build/ddc_channel/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ddc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddc_channel_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# Every port is driven by a mid-range kit buffer and loaded with one register
# or buffer input plus about 40 um of wire (the plan's port constraints).
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Scan ports carry no traffic in func, and are given the write bus's budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.6]
output_ns = [0.0, 4.6]

# Shift runs every clock at 40 ns, and every port gets a quarter of it.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in at the floorplan and the eight chains are stitched after global placement"
