# ============================================================================
# eco.tcl  Timing repair on the routed database with extracted wires
# ============================================================================
# A round reads ECO_IN.odb and writes ECO_OUT.odb. ECO_STEP=extract writes
# the input's parasitics, ECO_STEP=repair the repaired database. Extraction
# drops the router's patches from the database, so the repair starts from a
# fresh copy in a session of its own.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/backend_settings.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl

set step $::env(ECO_STEP)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
file mkdir $report_dir
read_db $build_dir/$eco_in.odb
apply_cell_settings
set block [ord::get_db_block]

if {$step eq "extract"} {
    extract_corners $build_dir/$eco_in
    exit
}

foreach corner $corners {
    read_spef -corner $corner $build_dir/${eco_in}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_eco {stage} {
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

report_eco ${eco_out}_before

# ============================================================================
# Net signatures
# ============================================================================
# A net whose pins change, or whose cells move, loses its wires and is
# routed again. Every other wire stays as the router left it.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]
set master_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set master_before [$inst getName] [[$inst getMaster] getName]
    }
}

# ============================================================================
# Limits on extracted wires
# ============================================================================
# The resizer estimates wires of its own and sees none of the extracted
# ones, so a net over its slew or capacitance limit in the report gets the
# next size of its driver here.
proc next_size {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
        return ""
    }
    foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster $family$larger] ne "NULL"} {
            return $family$larger
        }
    }
    return ""
}

proc upsize_over_limits {stage} {
    set report $::report_dir/${stage}_upsized.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    set drivers [dict create]
    set fp [open $report]
    while {[gets $fp line] >= 0} {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            dict set drivers [$inst getName] $inst
        }
    }
    close $fp
    set fp [open $report a]
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set larger [next_size $master]
        if {$larger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $larger]
            puts $fp "upsized $name $master -> $larger"
        }
    }
    close $fp
}

# ============================================================================
# Repair
# ============================================================================
# Clock wires longer than the limit get buffers of their own first, since
# a leaf net across a channel breaks the clock slew limit. scan_en is left
# free, so that shift paths get hold repair too.
global_route -start_incremental
repair_clock_nets -max_wire_length $eco_clock_wire_length
upsize_over_limits ${eco_out}
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
set_case_analysis 0 [get_ports $scan_enable_port]

# Only new and resized cells move: the rest is locked for legalization.
set locked {}
dict for {name master} $master_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Routing of the changed nets
# ============================================================================
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "$eco_out: $rerouted nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/${eco_out}_antennas.txt
global_connect
write_db $build_dir/$eco_out.odb
