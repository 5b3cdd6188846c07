# ============================================================================
# ddc_channel_final.toml  Sign-off configuration of the final revision
# ============================================================================
include = ["signoff/ddc_channel.limits.toml", "signoff/power_sources.toml",
           "signoff/ddc_channel_common.toml"]
design  = "design_final.json"

# The stage whose database is judged; an early look at a placed database is
# run with -D stage=4_place.
[vars]
stage = "6_final"

[files]
synth = "build/ddc_channel_final/1_synth.v"
odb   = "build/ddc_channel_final/$stage.odb"
gds   = "build/ddc_channel_final/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the base revision
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ddc_channel/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "the final revision is re-implemented inside the base's outline and must keep every pin's shape, edge and order for the chip; macro placement is held by scripts/check_macro_match.tcl"
