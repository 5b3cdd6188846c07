# ============================================================================
# clock_tree_report.tcl  Clock insertion delay and skew by region
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/backend_settings.tcl

# The final database is timed with the SPEF files beside it. A database
# named by CHECK_DB is timed on placement estimates unless SPEF_DIR is set.
if {[info exists ::env(CHECK_DB)]} {
    set db_file  $::env(CHECK_DB)
    set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
} else {
    set db_file  $build_dir/6_final.odb
    set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : $build_dir}]
}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/clock_tree.txt"}]

proc fail {message {details {}}} {
    foreach line [lrange $details 0 19] {
        puts "  $line"
    }
    if {[llength $details] > 20} {
        puts "  and [expr {[llength $details] - 20}] more"
    }
    puts "CLOCK TREE REPORT FAIL: $message"
    exit 1
}

set threads 4
source $flow_dir/views.tcl
source $flow_dir/clock_regions.tcl

if {![file exists $db_file]} {
    fail "$db_file not found"
}
read_db $db_file
set block [ord::get_db_block]

# Regional roots
set roots [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clock_root_(.+)$} [$inst getName] -> region]} {
        dict set roots $region $inst
    }
}
if {![dict size $roots]} {
    fail "no regional clock root (clock_root_*) in $db_file"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================
set parasitics {}
if {$spef_dir ne ""} {
    set stem [file rootname [file tail $db_file]]
    foreach corner $corners {
        set spef_file [file join $spef_dir ${stem}_$corner.spef]
        if {![file exists $spef_file]} {
            fail "no parasitics for $corner: $spef_file not found"
        }
        if {[catch {read_spef -corner $corner $spef_file} result] || $result != 1} {
            fail "$spef_file not read: $result"
        }
        lappend parasitics "$corner $spef_file"
    }
}

set ::clock_tree_built 1
read_sdc $sdc_func

if {$spef_dir eq ""} {
    apply_cell_settings
    estimate_parasitics -placement
    foreach corner $corners {
        lappend parasitics "$corner estimated from placement"
    }
}

# ============================================================================
# Sinks and their regions
# ============================================================================
# Back from a clock pin through buffers and gates to the clock port. The
# result is the port, the first regional root met, the number of gates
# passed and the drivers passed, or an empty port and the reason.
proc trace_back {pin} {
    set net [$pin getNet]
    set region ""
    set gates 0
    set drivers {}
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" "unconnected"]
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [$port getName] $region $gates $drivers]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return [list "" "net [$net getName] has no driver"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend drivers $driver
        if {$region eq "" && [regexp {^clock_root_(.+)$} [$inst getName] -> name]} {
            set region $name
        }
        if {$master eq $::gate_master} {
            incr gates
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1} {
            return [list "" "driven by [$inst getName] ($master), neither buffer nor clock gate"]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" "no clock port within 100 cells"]
}

# Register and gate clock pins
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    lappend sink_pins [list [sta::sta_to_db_pin $pin] $pin]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master} {
        lappend sink_pins [list [$inst findITerm CLK] [get_pins [$inst getName]/CLK]]
    }
}

# Clock of each port
set clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
}

# Each sink: name, timer pin, kind, clock, region, gates passed, spare
set sinks {}
set drivers [dict create]
set untraced {}
foreach entry $sink_pins {
    lassign $entry pin timer_pin
    set inst [$pin getInst]
    set name [get_full_name $timer_pin]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[[$inst getMaster] getName] eq $gate_master} {
        set kind gate
    } else {
        set kind flop
    }
    set trace [trace_back $pin]
    lassign $trace port region gates passed
    if {$port eq ""} {
        lappend untraced "$name: [lindex $trace 1]"
        continue
    }
    if {![dict exists $clock_of_port $port]} {
        lappend untraced "$name: reaches port $port, which carries no clock"
        continue
    }
    foreach driver $passed {
        dict set drivers $driver 1
    }
    set spare [string match $spare_pattern [$inst getName]]
    lappend sinks [list $name $timer_pin $kind [dict get $clock_of_port $port] $region $gates $spare]
}
if {[llength $untraced]} {
    fail "[llength $untraced] register clock pins not traced to a clock port" $untraced
}

# SPEF on every traced net
if {$spef_dir ne ""} {
    set bare {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach driver [dict keys $drivers] {
            set timer_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            if {![sta::parasitics_annotated $timer_pin $scene]} {
                lappend bare "[get_full_name $timer_pin] ($corner)"
            }
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] clock nets without parasitics from the SPEF files" $bare
    }
}

# ============================================================================
# Arrivals
# ============================================================================
# Each arrival is the midpoint of the early and late latency of the pin's
# active edge, as the SDC's mean_clock_arrival takes it. A clock gate's CLK
# has no such edge and is timed on the rising one.
sta::worst_slack_cmd max
set arrival [dict create]
set missing {}
foreach sink $sinks {
    lassign $sink name timer_pin kind clock
    set vertex [lindex [$timer_pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    foreach corner $corners {
        if {![dict exists $times $clock $corner]} {
            lappend missing "$name ($clock, $corner)"
            continue
        }
        dict set arrival $name $corner [sta::time_sta_ui [dict get $times $clock $corner]]
    }
}
if {[llength $missing]} {
    fail "[llength $missing] register clock pins without a propagated arrival" $missing
}

# ============================================================================
# Tables
# ============================================================================
proc statistics {names corner} {
    set values [lmap name $names {dict get $::arrival $name $corner}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high]
}

proc extreme {names corner side} {
    set found [lindex $names 0]
    foreach name $names {
        set value [dict get $::arrival $name $corner]
        if {($side eq "min" && $value < [dict get $::arrival $found $corner])
                || ($side eq "max" && $value > [dict get $::arrival $found $corner])} {
            set found $name
        }
    }
    return $found
}

# Header
set lines {}
lappend lines "database     $db_file"
foreach item $parasitics {
    lappend lines "parasitics   $item"
}
lappend lines "roots        [join [lsort [dict keys $roots]] {, }]"
lappend lines "spare flops  [llength [lsearch -all -index 6 $sinks 1]]"

foreach clock [lsort -unique [dict values $clock_of_port]] {
    set clock_sinks [lsearch -all -inline -index 3 $sinks $clock]
    set flops [lsearch -all -inline -index 2 $clock_sinks flop]
    if {![llength $flops]} {
        fail "no register on $clock"
    }

    # Flops by region, then the gates and the macros. Flops below no root
    # form the group trunk, or the clock's own group where it has no root.
    set rooted [expr {[llength [lsearch -all -not -exact -index 4 $flops ""]] > 0}]
    set members_of [dict create]
    set group_of [dict create]
    foreach sink $flops {
        set group [lindex $sink 4]
        if {$group eq ""} {
            set group [expr {$rooted ? "trunk" : $clock}]
        }
        dict lappend members_of $group $sink
        dict set group_of [lindex $sink 0] $group
    }
    set regions [lsort [lsearch -all -inline -not -exact [dict keys $members_of] trunk]]
    if {[dict exists $members_of trunk]} {
        lappend regions trunk
    }
    set groups [dict create]
    foreach region $regions {
        dict set groups $region [dict get $members_of $region]
    }
    foreach kind {gate macro} label {"clock gates" macros} {
        set members [lsearch -all -inline -index 2 $clock_sinks $kind]
        if {[llength $members]} {
            dict set groups $label $members
        }
    }

    set register_mean [dict create]
    foreach corner $corners {
        lappend lines ""
        lappend lines "$clock at $corner, insertion delay in ns"
        lappend lines [format "%-14s %6s %6s %6s %7s %7s %7s %7s" group sinks gated spares min mean max spread]
        set means [dict create]
        set spreads [dict create]
        dict for {group members} $groups {
            set names [lmap sink $members {lindex $sink 0}]
            lassign [statistics $names $corner] low mean high
            if {$group in $regions} {
                dict set means $group $mean
                dict set spreads $group [expr {$high - $low}]
            }
            set gated [llength [lmap sink $members {expr {[lindex $sink 5] ? 1 : [continue]}}]]
            lappend lines [format "%-14s %6d %6d %6d %7.3f %7.3f %7.3f %7.3f" $group [llength $members] \
                $gated [llength [lsearch -all -index 6 $members 1]] $low $mean $high [expr {$high - $low}]]
        }

        set names [lmap sink $flops {lindex $sink 0}]
        lassign [statistics $names $corner] low mean high
        dict set register_mean $corner $mean
        set earliest [extreme $names $corner min]
        set latest [extreme $names $corner max]
        lappend lines ""
        lappend lines [format "%-32s %7.3f" "register mean" $mean]

        if {[llength $regions] > 1} {
            set order [lsort -real -stride 2 -index 1 $means]
            set first [lindex $order 0]
            set last [lindex $order end-1]
            set widest [lindex [lsort -real -decreasing -stride 2 -index 1 $spreads] 0]
            lappend lines [format "%-32s %7.3f  %s %.3f to %s %.3f" "span of region means" \
                [expr {[dict get $means $last] - [dict get $means $first]}] \
                $first [dict get $means $first] $last [dict get $means $last]]
            lappend lines [format "%-32s %7.3f  %s" "largest spread in a region" \
                [dict get $spreads $widest] $widest]
        }

        if {[dict exists $groups macros]} {
            set macro_names [lmap sink [dict get $groups macros] {lindex $sink 0}]
            lassign [statistics $macro_names $corner] macro_low macro_mean macro_high
            lappend lines [format "%-32s %7.3f  from %.3f to %.3f, planned %.3f at slow" \
                "macros ahead of register mean" [expr {$mean - $macro_mean}] \
                [expr {$mean - $macro_high}] [expr {$mean - $macro_low}] $macro_clock_offset]
        }

        # The whole spread splits exactly into the earliest register's
        # distance below its region's mean, the distance between the two
        # regions' means and the latest register's distance above its own.
        lappend lines [format "%-32s %7.3f  %s %.3f to %s %.3f" "register skew, max - min" \
            [expr {$high - $low}] $earliest $low $latest $high]
        if {[llength $regions] > 1} {
            set early_region [dict get $group_of $earliest]
            set late_region [dict get $group_of $latest]
            set early_mean [dict get $means $early_region]
            set late_mean [dict get $means $late_region]
            lappend lines [format "%-32s %7.3f  %s mean - min" "  below the earliest's mean" \
                [expr {$early_mean - $low}] $early_region]
            lappend lines [format "%-32s %7.3f  %s mean - %s mean" "  between region means" \
                [expr {$late_mean - $early_mean}] $late_region $early_region]
            lappend lines [format "%-32s %7.3f  max - %s mean" "  above the latest's mean" \
                [expr {$high - $late_mean}] $late_region]
        }
    }

    # Gates above every root
    set trunk_gates [lsearch -all -inline -exact -index 4 [lsearch -all -inline -index 2 $clock_sinks gate] ""]
    if {[llength $trunk_gates] && $rooted} {
        lappend lines ""
        lappend lines "$clock gates tapped above every regional root"
        foreach sink $trunk_gates {
            lappend lines "  [lindex $sink 0]"
        }
    }

    # Macro pins and their lead
    if {[dict exists $groups macros]} {
        lappend lines ""
        lappend lines "$clock macro pins, arrival and lead on the register mean in ns"
        lappend lines [format "%-40s %-10s %s" pin below [join [lmap corner $corners {format "%7s %7s" $corner lead}] " "]]
        foreach sink [lsort -index 0 [dict get $groups macros]] {
            lassign $sink name timer_pin kind clock region
            set figures {}
            foreach corner $corners {
                set time [dict get $arrival $name $corner]
                lappend figures [format "%7.3f %7.3f" $time [expr {[dict get $register_mean $corner] - $time}]]
            }
            lappend lines [format "%-40s %-10s %s" $name [expr {$region eq "" ? "trunk" : $region}] [join $figures " "]]
        }
    }
}

# ============================================================================
# Report
# ============================================================================
file mkdir [file dirname $report_file]
set fp [open $report_file w]
foreach line $lines {
    puts $line
    puts $fp $line
}
close $fp
puts "CLOCK TREE REPORT: $report_file"
exit 0
