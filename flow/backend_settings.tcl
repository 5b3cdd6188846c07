# ============================================================================
# backend_settings.tcl  Back-end flow settings, by stage
# ============================================================================

# ============================================================================
# Common
# ============================================================================
# Timing repair after the tree and at global routing
set setup_margin         0.10
set hold_margin          0.05

# Delay cells are barred in synthesis and placement, and freed here for hold
# repair only, where they cost less area than chains of buffers.
set hold_cells           {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 holds on the tree too, so leaf clusters take
# at most 8 sinks and the regional trees are buffered every 100 um.
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100

# The trunk from the clock pin to each region's root, with a buffer every
# 150 um. Regions are balanced in steps of one trunk buffer, in ns.
set cts_trunk_buffer     sg13g2_buf_8
set cts_trunk_spacing    150.0
set cts_delay_step       0.10

# The macros' clock pins arrive early by this much at the slow corner, from
# one buffer each, whose delay with its wire is first guessed in ns. A wire
# from a tap costs the slope in ns per um, and a distant tap is charged as
# if it missed its target by the charge in ns per um.
set macro_clock_offset   0.40
set macro_clock_buffer   sg13g2_buf_8
set macro_tap_delay      0.20
set tap_slope            0.0002
set tap_charge           0.0001

# ============================================================================
# Routing
# ============================================================================
# The final revision balances the regional clock trees again on global
# routes, where its western strip's registers came out 0.55 ns ahead of the
# histogram channel's, in steps of one trunk buffer (ns). The base revision
# was signed off without the step and is rebuilt unchanged.
set route_region_balance [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"}]
set route_delay_step     0.10

# Global routing capacity held back on each layer, from the congestion map
set route_layer_adjust {Metal2 0.30 Metal3 0.30 Metal4 0.10 Metal5 0.20}

# The router reached its last two markers by its 11th pass and moved them
# no further in 20 more, so it stops at the 20th.
set route_iterations     20

# Timing and slew lost from global to detailed routing, held back in the
# repair on global routes. The first routed run lost 0.44 ns of setup on a
# weak cell whose wire came out at twice its estimate, and 0.08 ns of hold.
set route_setup_margin   0.20
set route_hold_margin    0.10
set route_slew_margin    20
set route_cap_margin     20

set antenna_cell         sg13g2_antennanp
set antenna_iterations   5
set antenna_margin       10
set antenna_rounds       3

# Fanout limit of every cell pin, the cell Liberty's default_max_fanout.
set fanout_limit         8

# ============================================================================
# ECO
# ============================================================================
# Repair on the extracted routed wires. New nets carry no parasitics until
# the final extraction, so the margin stands in for their wires. In the
# final revision's clean run before commit 3647f95 the second round's repair
# reached +0.065 ns on the fit solver's worst path on its own estimate, and
# the path came out at -0.214 ns once routed and extracted, since its wires
# of up to 0.3 pF changed with the resized drivers. In the base's clean run
# of commit 6340362 the second round read +0.107 ns on the settings take's
# worst path, which came out at -0.199 ns, most of it behind a buffer that
# split the net for its antenna diodes (diode_fanout_nets in eco.tcl). Both
# revisions repair to a margin beyond that gap.
set eco_setup_margin     0.30
set eco_hold_margin      0.03
set eco_slew_margin      10

# Sign-off's slow corner takes the wire capacitance as 1.12 times the
# extraction rules' nominal, which the flow's extraction reads. A 10%
# margin left a gate output at 300.1 fF against its 300 fF limit.
set eco_cap_margin       15

# Farthest, in um, that a macro output's load register may stand from its
# clock driver once moved beside the pin, and the buffer that takes the
# loads beyond it. In the final revision's clean run of commit 1361c95 a
# register moved 382 um from its leaf driver came out on 0.36 pF of clock
# wire (359 ps of slew at typical, limit 150 ps); half the longest clock
# wire without a buffer leaves room for the router's detours.
set eco_move_reach       250
set eco_macro_buffer     sg13g2_buf_4

# Delay cell put in front of a hold endpoint that the resizer left, and the
# setup slack in ns that such an endpoint must keep.
set eco_hold_cell        sg13g2_dlygate4sd1_1
set eco_hold_setup_reserve 1.0

# Longest clock wire without a buffer, in um. A leaf net of 1,400 um across
# the histogram channel reached 245 ps of slew at the typical corner.
set eco_clock_wire_length 500
set eco_clock_round      5_3_eco

# Buffers barred from the ECO rounds' repairs. New nets carry no wire
# until the final extraction, so the resizer picks the smallest buffer for
# them: in the final revision's clean run an sg13g2_buf_1 of the long
# clock wire repair drove 360 um of a fit-bank leaf net (431 ps of slew at
# typical, limit 150 ps), and in a repair from its routed database a
# fanout sg13g2_buf_1 drove 0.27 pF (1.05 ns) on the fit solver's clock
# gate enable. The base, placed again around the spare islands, met the
# same fault in its first clean run with spares (409 ps at a fit-bank
# register behind sg13g2_buf_1 clock-wire buffers), so both revisions bar
# them.
set eco_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Buffer put beside the output of a gate that drives a net over its slew or
# capacitance limit on the extracted wires and has no larger size. In the
# final revision's clean run of commit 397d973 an sg13g2_nor3_2 of the fit
# solver drove 777 um of wire to its load, and the net's slew of 2.54 ns
# at the slow corner passed the limit of 2.507 ns after both rounds. An
# empty setting leaves such a gate as it is, as in the base, which was
# signed off so and is rebuilt unchanged.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
    set eco_output_buffer sg13g2_buf_8
} else {
    set eco_output_buffer {}
}

# ============================================================================
# Finish
# ============================================================================
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cut resistances in ohms, as the technology LEF states them
set via_ohms {
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}

# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast one 12% less, the spread of its other rule sets.
set rcx_rules            $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
