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
# Frozen against release 1.2
# ----------------------------------------------------------------------------
# Release 1.2's floorplan, built from its commit by make previous-floorplans,
# holds the pins and outline that its routed database kept.
[frozen]
start  = "build/release_1.2/build/ddc_channel/2_floorplan.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.2.1 re-implements the base revision at every layer inside release 1.2's outline and must keep every pin's shape, edge and order for the chip"

# ----------------------------------------------------------------------------
# Faults planted for the project's own checks
# ----------------------------------------------------------------------------
[[fault]]
name    = "noise_port_reset"
patch   = "tests/faults/noise_port_reset.patch"
command = "make check-table-reset"
says    = "TABLE RESET CHECK FAIL"
