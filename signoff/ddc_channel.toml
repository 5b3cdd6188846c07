# ============================================================================
# ddc_channel.toml  Sign-off configuration of the ddc_channel block, base revision
# ============================================================================
include = ["signoff/ddc_channel.limits.toml", "signoff/power_sources.toml",
           "signoff/ddc_channel_common.toml"]
design  = "design.json"

# The stage whose database is judged; an early look at a placed database is
# run with -D stage=4_place.
[vars]
stage = "6_final"

[files]
synth = "build/ddc_channel/1_synth.v"
odb   = "build/ddc_channel/$stage.odb"
gds   = "build/ddc_channel/6_final.gds"

# ----------------------------------------------------------------------------
# Faults planted for the project's own checks
# ----------------------------------------------------------------------------
[[fault]]
name    = "noise_port_reset"
patch   = "tests/faults/noise_port_reset.patch"
command = "make check-table-reset"
says    = "TABLE RESET CHECK FAIL"
