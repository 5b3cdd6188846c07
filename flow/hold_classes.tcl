# ============================================================================
# hold_classes.tcl  Hold misses by the kind of endpoint
# ============================================================================

# Kind of a hold endpoint: a macro pin by macro and pin group, a scan input,
# a register's data or enable input, a clock gate, or a port
proc hold_class {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match RM_IHPSG13_* $master]} {
        regsub {^RM_IHPSG13_} $master {} short
        regsub {_c2_bm_bist$} $short {} short
        regsub {^[AB]_} $name {} kind
        regsub {\[[0-9]+\]$} $kind {} kind
        return "macro $short $kind"
    }
    if {$master eq $::gate_master} {
        return "clock gate"
    }
    if {$name eq "SCD"} {
        return "scan input"
    }
    return "register $name"
}

# Count and total of the hold misses below the margin, by class, at the
# worst of the corners, with the scan enable as it stands
proc report_hold_classes {file margin} {
    set counts [dict create]
    set totals [dict create]
    set worst [dict create]
    set ends [concat [lmap pin [all_registers -data_pins] {list $pin [hold_class $pin]}] \
                     [lmap port [all_outputs] {list $port port}]]
    foreach end $ends {
        lassign $end pin class
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= $margin} continue
        dict incr counts $class
        dict set totals $class [expr {([dict exists $totals $class] ? [dict get $totals $class] : 0.0) + $slack - $margin}]
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
    }
    set fp [open $file w]
    foreach corner $::corners {
        puts $fp [format "hold slack %-5s %8.3f ns, TNS %9.3f ns" $corner \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    puts $fp "hold endpoints below [format %.3f $margin] ns, worst corner"
    puts $fp [format "  %-34s %7s %10s %9s" class endpoints "total ns" "worst ns"]
    foreach class [lsort [dict keys $counts]] {
        puts $fp [format "  %-34s %7d %10.3f %9.3f" $class [dict get $counts $class] \
            [dict get $totals $class] [dict get $worst $class]]
    }
    close $fp
}
