# ============================================================================
# units.tcl  Cells and area of the flat netlist by unit
# ============================================================================

# Most registers, the macros and the clock gates keep their instance path
# through flat synthesis. Every other cell is given to the unit of the
# nearest named cell that it feeds, found breadth-first back from all named
# cells at once. What feeds only ports or renamed registers then takes the
# unit of the nearest cell that drives it.
proc unit_of_name {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc cells_by_unit {block} {
    set owner [dict create]
    set seen [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            dict set owner $inst $unit
            lappend queue $inst
        }
    }

    for {set head 0} {$head < [llength $queue]} {incr head} {
        set inst [lindex $queue $head]
        set unit [dict get $owner $inst]
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {![dict exists $owner $source]} {
                    dict set owner $source $unit
                    lappend queue $source
                }
            }
        }
    }

    set queue [dict keys $owner]
    set seen [dict create]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set inst [lindex $queue $head]
        set unit [dict get $owner $inst]
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal]} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach load [$net getITerms] {
                set sink [$load getInst]
                if {![dict exists $owner $sink]} {
                    dict set owner $sink $unit
                    lappend queue $sink
                }
            }
        }
    }

    set units [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set unit [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : "top"}]
        if {[$master isBlock]} {
            set unit macros
        }
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        dict update units $unit entry {
            lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
            set entry [list [incr count] [expr {$total + $area}]]
        }
    }
    return $units
}
