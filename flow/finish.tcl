# ============================================================================
# finish.tcl  Fill, final views, parasitics and timing reports
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/backend_settings.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl

set step [expr {[info exists ::env(FINISH_STEP)] ? $::env(FINISH_STEP) : "write"}]
file mkdir $report_dir

if {$step eq "write"} {

read_db $build_dir/5_4_eco.odb
apply_cell_settings
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
check_placement
global_connect

# ============================================================================
# Database, DEF and netlist
# ============================================================================
# The extraction below drops the router's patches from the database, so
# everything that holds wires is written first.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# ============================================================================
# Parasitics
# ============================================================================
extract_corners $build_dir/6_final

} else {

# ============================================================================
# Timing of one mode at every corner
# ============================================================================
set mode $step
read_db $build_dir/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc [set sdc_$mode]

set stage 6_final_$mode
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pin fanout} -digits 3 > $report_dir/${stage}_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pin fanout} -digits 3 > $report_dir/${stage}_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
report_clock_skew > $report_dir/${stage}_skew.txt

set fp [open $report_dir/$stage.txt w]
foreach corner $corners {
    puts $fp [format "%-26s %10.3f ns" "setup slack $corner" [sta::worst_slack -scene $corner -max]]
    puts $fp [format "%-26s %10.3f ns" "setup TNS $corner" [sta::total_negative_slack -scene $corner -max]]
    puts $fp [format "%-26s %10.3f ns" "hold slack $corner" [sta::worst_slack -scene $corner -min]]
    puts $fp [format "%-26s %10.3f ns" "hold TNS $corner" [sta::total_negative_slack -scene $corner -min]]
}
foreach clock {clk pclk} {
    foreach corner $corners {
        puts $fp [format "%-26s %10.3f ns" "$clock mean arrival $corner" [mean_clock_arrival $clock $corner]]
    }
}
close $fp
puts [read [open $report_dir/$stage.txt]]
}
