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
# next size of its driver here. A macro output cannot be sized, so its
# capture register is moved to the pin instead, where the plan puts it,
# unless that takes it beyond eco_move_reach of its clock driver; such
# loads get a buffer beside the pin instead.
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

# A pin by the name that reports print. Bus pins of macros match as
# written, and flops named after a bus bit need their brackets escaped.
proc pin_named {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

# Just outside the macro edge that holds the pin
proc beside_pin {iterm} {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set gap [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {$y >= [$box yMax] - $gap} {
        return [list $x [expr {[$box yMax] + $gap}]]
    }
    return [list $x [expr {[$box yMin] - 3 * $gap}]]
}

# Distance in um from a point in database units to the driver of the
# instance's clock pin, or 0 where it has none
proc clock_reach {inst x y} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found dx dy
            return [expr {double(abs($x - $dx) + abs($y - $dy)) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        }
    }
    return 0
}

# Loads of a macro output go beside the pin. A load that would end beyond
# eco_move_reach of its clock driver stays, and the loads that stay share
# a buffer beside the pin. Moved loads are appended to the list named by
# moved_name, and each buffer is written to fp.
proc relieve_macro_output {iterm moved_name stage fp} {
    upvar 1 $moved_name moved
    set macro [$iterm getInst]
    lassign [beside_pin $iterm] x y
    set far {}
    foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {$register eq $macro || [lsearch $moved $register] >= 0} {
            continue
        }
        if {[clock_reach $register $x $y] > $::eco_move_reach} {
            lappend far [pin_named [$register getName]/[[$load getMTerm] getName]]
            continue
        }
        $register setLocation $x $y
        lappend moved $register
    }
    if {[llength $far] == 0} {
        return
    }
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    # The name begins with a letter: write_verilog does not escape a name
    # that begins with the stage's digits, and the netlist would not read.
    set name macro_out_${stage}_[$macro getName]_[[$iterm getMTerm] getName]
    set name [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $::eco_macro_buffer -load_pins $far \
        -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
        -buffer_name ${name}_buffer -net_name ${name}_net
    puts $fp "buffered [$macro getName]/[[$iterm getMTerm] getName] with $::eco_macro_buffer beside the pin for [llength $far] loads beyond the reach of their clock"
}

# Output pin capacitance limits of the cells and macros at the slow corner,
# read from their Liberty, by cell name
proc cell_cap_limits {} {
    set text ""
    foreach lib [list $::cell_lib(slow) {*}[sram_libs slow]] {
        set fp [open $lib]
        append text [read $fp] "\n"
        close $fp
    }
    set limits [dict create]
    set cell ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
            if {![dict exists $limits $cell] || $limit < [dict get $limits $cell]} {
                dict set limits $cell $limit
            }
        }
    }
    return $limits
}

# Driver pins whose extracted load at the slow corner comes within
# eco_cap_margin of their limit. The resizer's repair_design leaves
# extracted nets as they are, and sign-off counts the larger pin
# capacitance of the loads, so a load a few fF under the limit here can be
# over it there.
proc drivers_near_cap_limit {} {
    set limits [cell_cap_limits]
    set scene [sta::find_scene slow]
    set scale [expr {1.0 - $::eco_cap_margin / 100.0}]
    set found {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![dict exists $limits $master]} {
            continue
        }
        set limit [sta::capacitance_ui_sta [expr {[dict get $limits $master] * $scale}]]
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [sta::Net_capacitance $net $scene max] > $limit} {
                lappend found $pin
            }
        }
    }
    return $found
}

proc upsize_over_limits {stage} {
    set report $::report_dir/${stage}_upsized.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    set drivers [dict create]
    set moved {}
    set macro_outputs {}
    set fp [open $report]
    while {[gets $fp line] >= 0} {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [pin_named $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[[$inst getMaster] isBlock]} {
                lappend macro_outputs [sta::sta_to_db_pin $driver]
            } else {
                dict set drivers [$inst getName] $inst
            }
        }
    }
    close $fp

    # Near the limit, a macro output gets its load registers beside the
    # pin as above, and a cell is sized up.
    foreach driver [drivers_near_cap_limit] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {![[$inst getMaster] isBlock]} {
            dict set drivers [$inst getName] $inst
            continue
        }
        lappend macro_outputs [sta::sta_to_db_pin $driver]
    }
    set fp [open $report a]
    foreach iterm [lsort -unique $macro_outputs] {
        relieve_macro_output $iterm moved $stage $fp
    }
    foreach register $moved {
        puts $fp "moved [$register getName] beside its macro pin"
    }
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set larger [next_size $master]
        if {$larger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $larger]
            puts $fp "upsized $name $master -> $larger"
        } elseif {$::eco_output_buffer eq ""} {
            continue
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            puts $fp "left $name $master, the largest of its family"
        } else {
            # Where eco_output_buffer is set, a gate at its largest size
            # gets that buffer beside its output, which takes every load of
            # the net.
            set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
            set net [get_nets -of_objects $output]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
            set um [[ord::get_db_tech] getDbUnitsPerMicron]
            insert_buffer -buffer_cell $::eco_output_buffer -load_pins $loads \
                -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
                -buffer_name ${name}_output_buffer -net_name ${name}_output
            puts $fp "buffered $name $master with $::eco_output_buffer beside its output"
        }
    }
    close $fp
    return $moved
}

# Nets whose loads pass the Liberty's fanout limit only through antenna
# diodes. repair_antennas puts the diodes on routed nets in every round,
# sign-off leaves them out of the fanout count, and repair_design would
# split each such net behind a new buffer. The net is held from
# repair_design, and each one is written to the stage's report.
proc diode_fanout_nets {stage} {
    set fp [open $::report_dir/${stage}_diode_fanout.txt w]
    set held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
            continue
        }
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
                incr diodes
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$diodes > 0 && $loads <= $::fanout_limit && $loads + $diodes > $::fanout_limit} {
            lappend held $net
            puts $fp "held [$net getName]: $loads loads, $diodes antenna diodes"
        }
    }
    close $fp
    return $held
}

# The resizer times wires of its own, and its hold repair passes endpoints
# that the extracted wires show under the margin. Each of those gets a
# delay cell in front of its pin first, if its setup slack can pay for it.
proc mend_hold {stage} {
    set fp [open $::report_dir/${stage}_hold_mended.txt w]
    set count 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set found {}
        foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                         -slack_max $::eco_hold_margin] {
            lappend found [list [get_full_name [$end pin]] [$end slack]]
        }
        if {[llength $found] == 0} {
            break
        }
        foreach item $found {
            lassign $item name slack
            set pin [pin_named $name]
            if {$pin eq ""} {
                puts $fp "left $name, hold [format %.3f [expr {$slack * 1e9}]] ns, not a cell pin"
                continue
            }
            if {[get_property $pin slack_max] < $::eco_hold_setup_reserve} {
                puts $fp "left $name, hold [format %.3f [expr {$slack * 1e9}]] ns, too little setup slack"
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found_xy x y
            set micron [[ord::get_db_tech] getDbUnitsPerMicron]
            insert_buffer -buffer_cell $::eco_hold_cell -load_pins $pin \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name hold_${stage}_$count -net_name hold_${stage}_${count}_net
            puts $fp "mended $name, hold [format %.3f [expr {$slack * 1e9}]] ns"
            incr count
        }
    }
    close $fp
    return $count
}

# ============================================================================
# Repair
# ============================================================================
# In the first round, clock wires longer than the limit get buffers of
# their own, since a leaf net across a channel breaks the clock slew limit.
# Every repair of the round leaves out the buffers in eco_dont_use.
# Later rounds leave the tree alone: its new nets carry no parasitics, and
# hold behind them would be judged on clocks that read too early. scan_en
# is left free, so that shift paths get hold repair too.
global_route -start_incremental
if {[llength $eco_dont_use]} {
    set_dont_use $eco_dont_use
}
if {$eco_out eq $eco_clock_round} {
    repair_clock_nets -max_wire_length $eco_clock_wire_length
}
set moved [upsize_over_limits ${eco_out}]
unset_case_analysis [get_ports $scan_enable_port]
set diode_nets [diode_fanout_nets $eco_out]
foreach net $diode_nets {
    $net setDoNotTouch 1
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
foreach net $diode_nets {
    $net setDoNotTouch 0
}
puts "$eco_out: [llength $diode_nets] nets over the fanout limit only by antenna diodes held from repair_design"
puts "$eco_out: [mend_hold $eco_out] delay cells in front of hold endpoints"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
set_case_analysis 0 [get_ports $scan_enable_port]

# Only new, resized and moved cells move: the rest is locked for
# legalization.
set locked {}
dict for {name master} $master_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [lsearch $moved $inst] < 0} {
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
