# ============================================================================
# metal_eco.tcl  Metal-only change with spare cells on a routed database
# ============================================================================
# Reads 6_final.odb from ECO_BASE_DIR, applies the change file ECO_CHANGE and
# writes the database, views and parasitics into BUILD_DIR. The change file
# holds one action a line, and # starts a comment:
#
#     cut INSTANCE/PIN           takes the pin off its net
#     connect INSTANCE/PIN NET   puts the pin on NET, which is created if new
#
# A logic cell's pin is cut before it is connected again. A spare's input
# leaves its tie when it is connected, and a spare's output, the free
# tie-high cell's too, must be open.
# No cell is added, moved or resized.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/backend_settings.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl

set start_time [clock seconds]
set base_dir $::env(ECO_BASE_DIR)
set change_file $::env(ECO_CHANGE)
set stage 6_metal_eco
file mkdir $report_dir

# The router's result follows the thread count, so the stage keeps four
# threads wherever it runs, and a run repeats exactly.
set_thread_count 4

proc fail {message} {
    puts "METAL ECO FAIL: $message"
    exit 1
}

# ============================================================================
# Change file
# ============================================================================
set actions {}
set unread {}
set line_number 0
set fp [open $change_file]
while {[gets $fp line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
        continue
    }
    set verb [lindex $words 0]
    set pin_ok [regexp {^.+/[^/]+$} [lindex $words 1]]
    if {$pin_ok && (($verb eq "cut" && [llength $words] == 2) || ($verb eq "connect" && [llength $words] == 3))} {
        lappend actions [list $line_number {*}$words]
    } else {
        lappend unread "line $line_number: [string trim $line]"
    }
}
close $fp
if {[llength $unread]} {
    fail "cannot read $change_file\n    [join $unread "\n    "]"
}
if {[llength $actions] == 0} {
    fail "$change_file holds no change"
}

# ============================================================================
# Routed base
# ============================================================================
read_db $base_dir/6_final.odb
apply_cell_settings
set block [ord::get_db_block]

# Routed length of every signal net in um, from the router's own report
# without its log line for each net
proc routed_lengths {file} {
    suppress_message GRT 240
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            lappend names [$net getName]
        }
    }

    # The report takes patterns, in which a bus bit's brackets match only
    # without the escapes that odb keeps in the name.
    report_wire_length -net [lmap name $names {string map {\\ ""} $name}] -detailed_route -file $file
    set lengths [dict create]
    set fp [open $file]
    gets $fp
    while {[gets $fp line] >= 0} {
        lassign [regexp -all -inline {\S+} $line] tool name length
        dict set lengths $name $length
    }
    close $fp
    set missing [lmap name $names {expr {[dict exists $lengths $name] ? [continue] : $name}}]
    if {[llength $missing]} {
        fail "the wire length report left out [llength $missing] routed nets, such as [lindex $missing 0]"
    }
    return $lengths
}

set lengths_before [routed_lengths $report_dir/${stage}_lengths_before.txt]

# Both routers stop at Metal5, as in the routing stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ============================================================================
# Changes
# ============================================================================
proc find_pin {line_number name} {
    regexp {^(.+)/([^/]+)$} $name -> instance pin
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        fail "line $line_number: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "line $line_number: $instance ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        fail "line $line_number: $name is a supply pin"
    }
    return $iterm
}

# The spares and their ties are dont_touch, which odb enforces on every
# connection, so the flags are lifted for the edit and set again after it.
proc rewire {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ni {"" NULL} && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    if {$net ne ""} {
        $iterm connect $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set touched [dict create]
set pins_before [dict create]
set cut [dict create]
foreach action $actions {
    lassign $action line_number verb name net_name
    set iterm [find_pin $line_number $name]
    set inst [$iterm getInst]
    set instance [$inst getName]
    set current [$iterm getNet]
    set island_cell [string match $spare_pattern $instance]
    set tie [expr {$island_cell && [regexp {_tie\d+$} $instance]}]
    set spare [expr {$island_cell && !$tie}]
    if {$tie} {
        fail "line $line_number: $instance holds the spares' inputs low and is no spare"
    }

    if {$verb eq "cut"} {
        if {$spare} {
            fail "line $line_number: $name is a spare's pin, which connect moves and cut never takes"
        }
        if {$current eq "NULL"} {
            fail "line $line_number: $name is on no net"
        }
        if {![dict exists $touched [$current getName]]} {
            dict set touched [$current getName] $current
            dict set pins_before [$current getName] [pin_count $current]
        }
        rewire $iterm ""
        dict set cut $name $iterm
        continue
    }

    # A spare's input must still hang on a spare tie, and its output must
    # be open. Any other cell's pin must have been cut above.
    if {$spare && [$iterm isInputSignal]} {
        set driver [expr {$current eq "NULL" ? "NULL" : [$current getFirstOutput]}]
        set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        if {![string match $spare_pattern $driver_name] || ![regexp {_tie\d+$} $driver_name]} {
            set on [expr {$current eq "NULL" ? "no net" : "net [$current getName]"}]
            fail "line $line_number: spare pin $name is already in use, on $on"
        }
    } elseif {$spare} {
        if {$current ne "NULL"} {
            fail "line $line_number: spare pin $name is already in use, on net [$current getName]"
        }
    } elseif {![dict exists $cut $name] || $current ne "NULL"} {
        fail "line $line_number: $instance is not a spare, and $name was not cut before it is connected"
    }

    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    } elseif {[$net getSigType] in {POWER GROUND}} {
        fail "line $line_number: $net_name is a supply net"
    }
    foreach changed [list $current $net] {
        if {$changed ne "NULL" && ![dict exists $touched [$changed getName]]} {
            dict set touched [$changed getName] $changed
            dict set pins_before [$changed getName] [pin_count $changed]
        }
    }
    rewire $iterm $net
}

# ============================================================================
# Connections after the change
# ============================================================================
set broken {}
dict for {name iterm} $cut {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
        lappend broken "$name is cut and left open"
    }
}
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
        incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if {$loads > 0 && $drivers != 1} {
        lappend broken "net $name has $drivers drivers for $loads loads"
    }
}
if {[llength $broken]} {
    fail "the change leaves broken connections\n    [join $broken "\n    "]"
}

# ============================================================================
# Routing of the touched nets
# ============================================================================
# Every touched net loses its wires and is routed again. The other nets
# keep theirs, though the detailed router may still mend its neighbours.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set route_start [clock seconds]
detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/${stage}_drc.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]

if {![file exists $report_dir/${stage}_drc.rpt]} {
    fail "the router wrote no DRC report"
}
set markers 0
set fp [open $report_dir/${stage}_drc.rpt]
while {[gets $fp line] >= 0} {
    incr markers [string match "violation type:*" [string trim $line]]
}
close $fp
if {$markers} {
    fail "$markers DRC markers left by the router, in $report_dir/${stage}_drc.rpt"
}

# A diode would be a new cell, and the global router's rerouting repair
# (jumpers) works only while no net is routed in detail. A net over the
# antenna ratio therefore stops the stage, to be rerouted by hand.
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas.txt]
if {$antenna_nets} {
    fail "$antenna_nets nets break the antenna rule, which only a diode cell would mend here\
        ($report_dir/${stage}_antennas.txt)"
}

check_placement
set lengths_after [routed_lengths $report_dir/${stage}_lengths_after.txt]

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

# ============================================================================
# Timing of the function mode
# ============================================================================
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# ============================================================================
# Report
# ============================================================================
proc total {lengths} {
    return [tcl::mathfunc::double [tcl::mathop::+ 0 {*}[dict values $lengths]]]
}

set changed_elsewhere {}
dict for {name length} $lengths_after {
    if {![dict exists $touched $name]
            && (![dict exists $lengths_before $name] || abs([dict get $lengths_before $name] - $length) > 0.001)} {
        lappend changed_elsewhere $name
    }
}

set fp [open $report_dir/$stage.txt w]
puts $fp [format "%-30s %s" "change file" $change_file]
puts $fp [format "%-30s %s" "routed base" $base_dir/6_final.odb]
puts $fp [format "%-30s %10d" "actions" [llength $actions]]
puts $fp [format "%-30s %10d" "nets touched, routed again" [dict size $touched]]
puts $fp [format "%-30s %10d" "other nets the router changed" [llength $changed_elsewhere]]
puts $fp [format "%-30s %10.2f um" "wire length before" [total $lengths_before]]
puts $fp [format "%-30s %10.2f um" "wire length after" [total $lengths_after]]
puts $fp [format "%-30s %10s" "check_placement" passed]
puts $fp [format "%-30s %10d" "router DRC markers" $markers]
puts $fp [format "%-30s %10d" "antenna violations" $antenna_nets]
foreach corner $corners {
    puts $fp [format "%-30s %10.3f ns" "setup slack $corner" [sta::worst_slack -scene $corner -max]]
    puts $fp [format "%-30s %10.3f ns" "hold slack $corner" [sta::worst_slack -scene $corner -min]]
}
puts $fp [format "%-30s %10d s" "detailed routing" $route_seconds]
puts $fp [format "%-30s %10d s" "stage run time" [expr {[clock seconds] - $start_time}]]

# Touched nets with their pins and routed length before and after, and
# the worst slack at their loads over both corners
proc worst {values} {
    set finite [lmap value $values {expr {$value ne "INF" && abs($value) < 1e6 ? $value : [continue]}}]
    if {[llength $finite] == 0} {
        return "-"
    }
    return [format %.3f [tcl::mathfunc::min {*}$finite]]
}

puts $fp ""
puts $fp [format "%-44s %6s %6s %10s %10s %8s %8s" net pins "" "um" "" "setup" "hold"]
puts $fp [format "%-44s %6s %6s %10s %10s %8s %8s" "" before after before after ns ns]
dict for {name net} $touched {
    set setup {}
    set hold {}
    set sta_net [get_nets -quiet $name]
    if {$sta_net ne ""} {
        foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
            lappend setup [get_property $pin slack_max]
            lappend hold [get_property $pin slack_min]
        }
    }
    puts $fp [format "%-44s %6d %6d %10.2f %10.2f %8s %8s" $name [dict get $pins_before $name] [pin_count $net] \
        [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}] \
        [expr {[dict exists $lengths_after $name] ? [dict get $lengths_after $name] : 0}] \
        [worst $setup] [worst $hold]]
}
if {[llength $changed_elsewhere]} {
    puts $fp ""
    puts $fp "Other nets whose routed length changed"
    foreach name [lsort $changed_elsewhere] {
        puts $fp [format "%-44s %10.2f %10.2f" $name \
            [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}] \
            [dict get $lengths_after $name]]
    }
}
close $fp
puts [read [open $report_dir/$stage.txt]]
