# ============================================================================
# settings.tcl  Flow settings of ddc_channel, by stage
# ============================================================================

# ============================================================================
# Common
# ============================================================================
set design        ddc_channel
set flow_dir      [file dirname [file normalize [info script]]]
set project_dir   [file dirname $flow_dir]
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_dir/build/$design"}]
set report_dir    $build_dir/reports
set threads       8

set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir      $kit_dir/sg13g2_stdcell
set sram_dir      $kit_dir/sg13g2_sram
set tech_lef      $cell_dir/lef/sg13g2_tech.lef
set cell_lef      $cell_dir/lef/sg13g2_stdcell.lef

# Corners as signoff names them, and the Liberty of each
set corners       {slow fast}
set cell_lib(slow) $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

set sram_masters {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc sram_libs {corner} {
    set libs {}
    foreach master $::sram_masters {
        lappend libs $::sram_dir/lib/${master}_$::sram_corner($corner).lib
    }
    return $libs
}

set sram_lefs {}
foreach master $sram_masters { lappend sram_lefs $sram_dir/lef/$master.lef }

# Never placed by synthesis or repair. The scan flops come in by replacement,
# the clock gate only from its wrapper.
set dont_use_cells {
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_dlygate4sd*
    sg13g2_antennanp
}

# Spare cells carry this prefix, and every flow step and check that walks
# the flops or the scan chains leaves them out.
set spare_pattern spare_*

set sdc_func      $project_dir/constraints/ddc_channel_func.sdc
set sdc_shift     $project_dir/constraints/ddc_channel_shift.sdc

# Wire RC for estimates before extraction, in kOhm and pF per um
set layer_rc {
    Metal1  8.54576e-03  1.0e-10
    Metal2  2.53519e-03  1.69121e-04
    Metal3  1.54329e-03  1.82832e-04
    Metal4  6.31424e-04  1.66454e-04
    Metal5  6.84051e-04  8.57431e-05
}
set via_r {
    Via1    2.0e-3
    Via2    2.0e-3
    Via3    2.0e-3
    Via4    2.0e-3
    TopVia1 0.4e-3
    TopVia2 0.22e-3
}
set signal_rc {2.07259e-03 1.73072e-04}
set clock_rc  {2.48603e-03 1.44812e-04}

# ============================================================================
# Synthesis
# ============================================================================
# Logic budget handed to ABC: the period less uncertainty, clock to Q, setup,
# and about 1.3 ns left for wires, scan muxes and the clock tree.
set abc_delay_ps   6000
set abc_driver     sg13g2_buf_4
set abc_load_pf    0.010
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}

# ============================================================================
# Floorplan
# ============================================================================
set site            CoreSite
set target_util     0.51
set aspect          1.5
set column_width    100.0
set macro_halo      10.0
set row_gap         10.0

set core_margin     10.0

# Outline fixed at RTL freeze. The die height of 1,270.08 um and the channel
# heights were derived by the rules below from the frozen base netlist (RTL
# commit 69fbb3b, 30,017 logic cells, 685,397 um2 of scan-inserted cells) and
# are now held, so that the final revision lands in the same outline, rows
# and pins. Remove them only to re-derive the outline of a new design.
set frozen_die_h        1270.08
set frozen_hist_channel 152.38
set frozen_main_channel 295.36

# Macro rows, north to south, west to east. Rows 1 and 3 face their pins
# south, rows 2 and 4 north, so that each pair of rows faces one channel.
set macro_rows {
    1  {u_hist_ram0  u_hist_ram1}   R0
    2  {u_hist_ram2  u_hist_ram3}   MX
    3  {u_delay_ram0 u_delay_ram1}  R0
    4  {u_line_ram   u_noise_ram}   MX
}

# Units whose logic sits in the histogram channel; all others go to the
# main channel, the write bus to the column.
set hist_units      {u_histogram u_fit_* u_hist_ram*}
set column_units    {u_write_bus_pipe}

# The cells' pins sit on a grid of 0.48 um across and 0.42 um up, which the
# technology LEF's own pitches miss.
set track_pitch_x   0.48
set track_pitch_y   0.42

set pin_layer_h     Metal3
set pin_layer_v     {Metal2 Metal4}

set scan_enable_port  scan_en
set scan_exclude      {*first_stage*}

# ============================================================================
# Power grid
# ============================================================================
# VDD and VSS straps stand as a close pair, so that the narrow strips of
# rows beside the delay macros reach both nets.
set rail_width      0.44
set strap_width     4.0
set strap_pitch     75.6
set strap_spacing   6.0
set macro_strap_width   5.0
set macro_strap_pitch   40.0
set macro_strap_spacing 15.0

# ============================================================================
# Spares
# ============================================================================
# One island of spare cells at each point of a grid of spare_pitch in both
# directions. The grid's columns are counted from the core's middle, so one
# runs up the write bus column. Each band between macro rows takes
# round(height / pitch) lines of islands, at least one, evenly spread.
set spare_pitch       120.0
set spare_rows        2

# Kind, cell and count of one island
set spare_kinds {
    inv    sg13g2_inv_2           2
    buf    sg13g2_buf_2           1
    bigbuf sg13g2_buf_8           1
    nand   sg13g2_nand2_2         1
    nor    sg13g2_nor2_2          1
    aoi    sg13g2_a21oi_2         1
    mux    sg13g2_mux2_2          1
    xor    sg13g2_xor2_1          1
    flop   sg13g2_sdfrbp_1        1
    delay  sg13g2_dlygate4sd3_1   1
}

# Every input but the flop's clock is tied low, at most spare_tie_fanout
# inputs on a tie cell. One tie-high cell an island is left free for a
# change that needs a constant 1. The flops hang on the pixel clock's
# tree, held in reset and out of the scan chains.
set spare_tie         {sg13g2_tielo L_LO}
set spare_tie_high    {sg13g2_tiehi L_HI}
set spare_tie_fanout  7
set spare_clock_port  clk

# ============================================================================
# Placement
# ============================================================================
# Metal1 holds the rails and the cell pins, so routes start on Metal2
set signal_layers   Metal2-Metal5
set clock_layers    Metal2-Metal5
set place_padding   1
set max_fanout      8
set density_margin  0.05
set layer_adjust    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# The write bus's south and north register stages are stacked beside their
# own pins before global placement in the final revision, where global
# placement had put the whole north stage at the south edge. The base
# revision was signed off with global placement deciding them, which put
# them beside their pins, and is rebuilt unchanged.
set stack_write_bus [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"}]

# The scan enable tree's loads per buffer and its buffers, by level from
# the registers up, the last entry serving every level above. Antenna
# repair puts diodes on the tree's long nets above the registers, and a net
# with eight loads and a diode then broke the fanout limit of 8: the repair
# after routing split it behind an sg13g2_buf_1 sized without the new net's
# wire, whose input slews reached 1.77 ns in the base and 2.89 ns in the
# final revision's first routed run (limit 2.51 ns). The final revision
# therefore leaves room for two diodes on every net above the registers,
# and drives the third level with sg13g2_buf_8 and those above, which span
# half the core, with sg13g2_buf_16. The base was signed off with eight
# loads and sg13g2_buf_4 throughout and is rebuilt unchanged.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
    set scan_tree_fanout  {8 6}
    set scan_tree_buffers {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
} else {
    set scan_tree_fanout  $max_fanout
    set scan_tree_buffers {sg13g2_buf_4}
}

# Each scan chain's last flop would drive its scan_out port in function
# mode too. The RTL ties scan_out low, and the layout keeps it so: an AND
# gate with scan_en stands before each port's buffer, and the port then
# holds 0 whenever scan_en is low. Without it a chain that ends on a data
# register left unknown by reset fails the four-state reset check of the
# final netlist on scan_out.
set scan_out_gate 1
