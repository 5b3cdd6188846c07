# ============================================================================
# ddc_channel.toml  Sign-off configuration of the ddc_channel block
# ============================================================================
include = "signoff/ddc_channel.limits.toml"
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
