# ============================================================================
# ddc_channel_metal_eco.toml  Sign-off configuration of the base's metal ECO
# ============================================================================
include = ["signoff/ddc_channel.limits.toml", "signoff/power_sources.toml",
           "signoff/ddc_channel_common.toml"]
design  = "design.json"

# The routed base that the change starts from, the ECO's build folder, and
# the database judged, which the planted fault points at a damaged copy.
[vars]
base     = "build/ddc_channel"
eco      = "build/ddc_channel_metal_eco"
database = "build/ddc_channel_metal_eco/6_final.odb"

[files]
synth = "$base/1_synth.v"
odb   = "$database"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed base
# ----------------------------------------------------------------------------
[frozen]
start  = "$base/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires spare cells that stand in the base's layout, so every cell keeps its master and place, fill included, and the pins and outline stay as the chip has them"
