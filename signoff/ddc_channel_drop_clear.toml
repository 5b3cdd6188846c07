# ============================================================================
# ddc_channel_drop_clear.toml  Sign-off of the base with the DROP_COUNT clear
# ============================================================================
include = ["signoff/ddc_channel.limits.toml", "signoff/power_sources.toml",
           "signoff/ddc_channel_common.toml"]
design  = "design_drop_clear.json"

# The equivalence reference is the synthesis of the changed RTL, and the
# layout is the base's routed database of release 1.1 with the change file
# applied in metal.
[files]
synth = "build/ddc_channel_drop_clear/1_synth.v"
odb   = "build/ddc_channel_drop_clear/6_final.odb"
gds   = "build/ddc_channel_drop_clear/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.1
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ddc_channel/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "the clear is made in metal on spare cells that stand in release 1.1's layout, so every cell keeps its master and place, fill included, and the pins and outline stay as the chip has them"
