# ============================================================================
# route.tcl  Global routing, repair, antennas, detailed routing
# ============================================================================
# ROUTE_STEP=global writes 5_1_groute.odb, ROUTE_STEP=detailed 5_2_route.odb.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/backend_settings.tcl
source $flow_dir/views.tcl
source $flow_dir/clock_regions.tcl

set step $::env(ROUTE_STEP)
read_db $build_dir/[dict get {global 5_cts detailed 5_1_groute} $step].odb
apply_cell_settings
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
file mkdir $report_dir

# Both routers stop at Metal5: TopMetal1 holds the grid and TopMetal2 is
# left to the chip. Metal1 serves only to reach the cells' pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The tree's nets route with the default rule. Its double spacing cannot
# be met at the clock pins, which stand one track apart, and during antenna
# repair the global router stopped on it (GRT-0183, heap underflow).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

proc report_stage {stage} {
    set fp [open $::report_dir/$stage.txt w]
    foreach corner $::corners {
        puts $fp [format "%-26s %10.3f ns" "setup slack $corner" [sta::worst_slack -scene $corner -max]]
        puts $fp [format "%-26s %10.3f ns" "setup TNS $corner" [sta::total_negative_slack -scene $corner -max]]
        puts $fp [format "%-26s %10.3f ns" "hold slack $corner" [sta::worst_slack -scene $corner -min]]
        puts $fp [format "%-26s %10.3f ns" "hold TNS $corner" [sta::total_negative_slack -scene $corner -min]]
    }
    close $fp
    foreach corner $::corners {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew capacitance input_pin fanout} -digits 3 > $::report_dir/${stage}_setup_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            -fields {slew capacitance input_pin fanout} -digits 3 > $::report_dir/${stage}_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_limits.txt
    puts [read [open $::report_dir/$stage.txt]]
}

# scan_en is left free during repair, so that shift paths get hold repair,
# and held low again for the reports.
proc repair_on_routes {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    estimate_parasitics -global_routing
    repair_design -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::route_setup_margin -repair_tns 100
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::route_hold_margin
    set_dont_use $::hold_cells
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    set_case_analysis 0 [get_ports $::scan_enable_port]
}

# The tree step balanced the regions' mean register arrivals on placement
# estimates. On global routes the long channels' trees come out later than
# the compact strips'. Buffers in front of the earlier roots bring every
# region's mean to the latest one again, in a short and a full round like
# the tree step's, and the means are reported. The buffers go in through
# the resizer inside an incremental route, since nets edited in the
# database directly left the parasitics estimator inconsistent for the
# repair that follows (EST-0104).
proc delay_region_on_routes {region root count} {
    set block [ord::get_db_block]
    lassign [pin_location [$root findITerm A]] x y
    set number 0
    for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst "clock_delay_${region}_[incr number]_buffer"] ne "NULL"} {}
        insert_buffer -buffer_cell $::cts_trunk_buffer -load_pins [get_pins [$root getName]/A] \
            -location [list $x $y] \
            -buffer_name clock_delay_${region}_${number}_buffer -net_name clock_delay_${region}_$number
        [[$root findITerm A] getNet] setSigType CLOCK
    }
}

proc balance_regions_on_routes {} {
    set roots [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_root_(.+)$} [$inst getName] -> region]} {
            dict set roots $region $inst
        }
    }
    if {[dict size $roots] == 0} {
        error "no regional clock roots (clock_root_*) in the database"
    }
    # The resizer legalizes each buffer it inserts, and the legalizer stops
    # on a division by zero until it has run once in the session. The
    # placement is legal, so this moves nothing.
    detailed_placement
    set fp [open $::report_dir/5_1_groute_regions.txt w]
    foreach round {short full} {
        set means [region_means $roots 1]
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        global_route -start_incremental
        dict for {region root} $roots {
            set missing [expr {($latest - [dict get $means $region]) / $::route_delay_step}]
            set count [expr {max(0, int($round eq "short" ? floor($missing) : round($missing)))}]
            puts $fp [format "%-6s %-12s mean %6.3f ns, %2d delay buffers" $round $region \
                [dict get $means $region] $count]
            if {$count > 0} {
                delay_region_on_routes $region $root $count
            }
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    dict for {region mean} [region_means $roots 1] {
        puts $fp [format "%-6s %-12s mean %6.3f ns" after $region $mean]
    }
    close $fp
    puts [read [open $::report_dir/5_1_groute_regions.txt]]
}

proc route_in_detail {} {
    detailed_route \
        -droute_end_iter $::route_iterations \
        -output_drc $::report_dir/5_2_route_drc.rpt \
        -verbose 1
}

if {$step eq "global"} {
    # ========================================================================
    # Global routing
    # ========================================================================
    pin_access
    global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage 5_1_groute_unrepaired

    if {$route_region_balance} {
        balance_regions_on_routes
    }

    # ========================================================================
    # Repair on routed wires
    # ========================================================================
    repair_on_routes

    # ========================================================================
    # Antennas
    # ========================================================================
    repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    check_placement
    global_connect
    check_antennas -report_file $report_dir/5_1_antennas.txt

    estimate_parasitics -global_routing
    report_stage 5_1_groute
    write_db $build_dir/5_1_groute.odb
} else {
    # ========================================================================
    # Detailed routing
    # ========================================================================
    route_in_detail

    # Each round of diodes reroutes their nets, which can break a rule
    # again, so repair and route alternate until the checker is clean.
    for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
        repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
        route_in_detail
    }
    check_antennas -report_file $report_dir/5_2_antennas.txt
    global_connect
    write_db $build_dir/5_2_route.odb
}
