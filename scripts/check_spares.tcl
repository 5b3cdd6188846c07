# ============================================================================
# check_spares.tcl  Spare islands against their plan
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/spare_plan.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
read_db $db_file
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc report {message} {
    puts "      $message"
}

# Back through the tree's buffers to a port
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
                set next [[[$pin getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# ============================================================================
# Plan
# ============================================================================
set islands [spare_islands $block]
set planned [dict create]
set expected_net [dict create]
foreach island $islands {
    lassign $island name cells ties
    foreach cell $cells {
        dict set planned [lindex $cell 0] [lrange $cell 1 end]
    }
    foreach tie $ties {
        lassign $tie tie_name pins
        foreach {instance pin} $pins {
            dict set expected_net $instance/$pin $tie_name
        }
    }
}
check [expr {[llength $islands] > 0}] "[llength $islands] islands planned on the floorplan"

# Spare pins that a metal-only change file connects or cuts are taken as
# the file says. Their islands must still stand as planned.
set changed [dict create]
if {[info exists ::env(CHECK_CHANGE)]} {
    set fp [open $::env(CHECK_CHANGE)]
    while {[gets $fp line] >= 0} {
        regsub {#.*} $line "" line
        foreach word $line {
            if {[regexp {^(.+)/([^/]+)$} $word -> instance pin] && [string match $spare_pattern $instance]} {
                dict set changed $instance/$pin 1
            }
        }
    }
    close $fp
    puts "      [dict size $changed] spare pins taken from $::env(CHECK_CHANGE)"
}

# ============================================================================
# Presence and place
# ============================================================================
set missing {}
set moved {}
set found [dict create]
dict for {instance plan} $planned {
    lassign $plan master x y orient
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        lappend missing $instance
        continue
    }
    dict set found $instance $inst
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orient
            || [$inst getPlacementStatus] ne "LOCKED"} {
        lappend moved [format "%s at %.2f %.2f %s %s, planned %.2f %.2f %s" $instance \
            [expr {$inst_x / 1e3}] [expr {$inst_y / 1e3}] [$inst getOrient] [$inst getPlacementStatus] \
            [expr {$x / 1e3}] [expr {$y / 1e3}] $orient]
    }
}
foreach item $missing { report "missing or resized: $item" }
foreach item $moved { report "moved: $item" }
check [expr {[llength $missing] == 0}] "every planned spare and tie is present with its cell"
check [expr {[llength $moved] == 0}] "every spare and tie stands fixed where the plan puts it"

set unplanned {}
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && ![dict exists $planned [$inst getName]]} {
        lappend unplanned [$inst getName]
    }
}
foreach item $unplanned { report "not in the plan: $item" }
check [expr {[llength $unplanned] == 0}] "no spare outside the plan"

# ============================================================================
# Connections
# ============================================================================
set wrong {}
dict for {instance inst} $found {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend wrong "$instance/[[$pin getMTerm] getName] has no supply"
        }
    }
    if {[string match *_tie* $instance]} {
        set net "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && ![dict exists $changed $instance/[[$pin getMTerm] getName]]} {
                set net [$pin getNet]
            }
        }
        set loads {}
        if {$net ne "NULL"} {
            foreach pin [$net getITerms] {
                if {[$pin getInst] ne $inst} {
                    lappend loads [[$pin getInst] getName]/[[$pin getMTerm] getName]
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend wrong "$instance drives a port"
            }
        }
        foreach load $loads {
            if {![dict exists $expected_net $load] || [dict get $expected_net $load] ne $instance} {
                lappend wrong "$instance drives $load"
            }
        }
        continue
    }
    foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin_name $instance/[$mterm getName]
        if {[dict exists $changed $pin_name]} continue
        set net [$pin getNet]
        if {[$mterm getName] eq "CLK"} {
            if {[clock_source $net] ne $spare_clock_port} {
                lappend wrong "$pin_name is not on the $spare_clock_port tree"
            }
        } elseif {[$pin isInputSignal]} {
            set driver ""
            if {$net ne "NULL"} {
                foreach port [$net getBTerms] {
                    set driver "port [$port getName]"
                }
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [[$other getInst] getName]
                    }
                }
            }
            if {![dict exists $expected_net $pin_name] || $driver ne [dict get $expected_net $pin_name]} {
                lappend wrong "$pin_name is driven by '$driver'"
            }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend wrong "$pin_name drives [$net getName]"
        }
    }
}
foreach item $wrong { report $item }
check [expr {[llength $wrong] == 0}] \
    "every spare input on its own tie, every flop clock on the $spare_clock_port tree, every output open, supplies joined"

# ============================================================================
# Counts
# ============================================================================
set kinds {}
foreach {kind master count} $spare_kinds {
    lappend kinds $kind
}
puts ""
puts [format "%-16s %9s %9s  %s" island x y [join [lmap kind $kinds {format %6s $kind}] " "]]
set totals [dict create]
foreach island $islands {
    lassign $island name cells
    set counts [dict create]
    foreach cell $cells {
        set instance [lindex $cell 0]
        if {![dict exists $found $instance] || [string match *_tie* $instance]} continue
        regsub {[0-9]+$} [string range $instance [string length ${name}_] end] "" kind
        dict incr counts $kind
        dict incr totals $kind
    }
    lassign [lindex $cells 0] instance master x y
    puts [format "%-16s %9.2f %9.2f  %s" $name [expr {$x / 1e3}] [expr {$y / 1e3}] \
        [join [lmap kind $kinds {format %6d [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]}] " "]]
}
set spares 0
set area 0.0
dict for {instance inst} $found {
    if {[string match *_tie* $instance]} continue
    incr spares
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "%-16s %9s %9s  %s" total "" "" \
    [join [lmap kind $kinds {format %6d [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]}] " "]]
puts [format "spares %d in %d islands, %.0f um2 without ties" $spares [llength $islands] $area]

# Reach from the logic to the nearest island's middle, along x and y
set middles {}
foreach island $islands {
    set xs {}
    set ys {}
    foreach cell [lindex $island 1] {
        lappend xs [lindex $cell 2]
        lappend ys [lindex $cell 3]
    }
    lappend middles [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2e3}] \
                          [expr {[tcl::mathfunc::max {*}$ys] / 1e3}]]
}
set reach {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match $spare_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2e3}]
    set y [expr {([$box yMin] + [$box yMax]) / 2e3}]
    set nearest 1e9
    foreach middle $middles {
        set nearest [expr {min($nearest, abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1]))}]
    }
    lappend reach $nearest
}
if {[llength $middles] && [llength $reach]} {
    set reach [lsort -real $reach]
    set count [llength $reach]
    puts [format "nearest island from %d logic cells: mean %.0f um, 95%% within %.0f um, at most %.0f um" \
        $count [expr {[tcl::mathop::+ {*}$reach] / $count}] [lindex $reach [expr {int(0.95 * $count)}]] [lindex $reach end]]
}
puts ""

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
    puts "SPARE CHECK FAIL: $failures failed in $db_file"
    exit 1
}
puts "SPARE CHECK PASS: $db_file"
exit 0
