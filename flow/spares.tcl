# ============================================================================
# spares.tcl  Spare cell islands, fixed before global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/views.tcl
source $flow_dir/spare_plan.tcl

read_db $build_dir/3_pdn.odb
apply_cell_settings
set block [ord::get_db_block]

# ============================================================================
# Islands
# ============================================================================
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set islands [spare_islands $block]

foreach island $islands {
    lassign $island name cells ties
    foreach cell $cells {
        lassign $cell instance master x y orient
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $instance]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }

    foreach tie $ties {
        lassign $tie tie_name pins
        set tie_inst [$block findInst $tie_name]
        set net [odb::dbNet_create $block ${tie_name}_low]
        [$tie_inst findITerm [lindex $spare_tie 1]] connect $net
        foreach {instance pin} $pins {
            [[$block findInst $instance] findITerm $pin] connect $net
        }
        $net setDoNotTouch 1
    }

    foreach cell $cells {
        set clock_pin [[$block findInst [lindex $cell 0]] findITerm CLK]
        if {$clock_pin ne "NULL"} {
            $clock_pin connect $clock_net
        }
    }
}

# The sizer and the repairs leave the gates and ties alone. The flops stay
# free, because the tree builder stops on a dont_touch sink. Supplies are
# joined first, since global_connect skips a dont_touch cell.
global_connect
foreach island $islands {
    foreach cell [lindex $island 1] {
        set inst [$block findInst [lindex $cell 0]]
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
}

# ============================================================================
# Report
# ============================================================================
set kinds [dict create]
set area 0.0
foreach island $islands {
    foreach cell [lindex $island 1] {
        set master [[ord::get_db] findMaster [lindex $cell 1]]
        dict incr kinds [$master getName]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}

file mkdir $report_dir
set fp [open $report_dir/3_1_spares.txt w]
puts $fp [format "%-26s %10d" islands [llength $islands]]
puts $fp [format "%-26s %10.0f um2" "area with ties" $area]
dict for {master count} $kinds {
    puts $fp [format "%-26s %10d" $master $count]
}
puts $fp ""
foreach island $islands {
    lassign [lindex $island 1 0] instance master x y
    puts $fp [format "%-26s %10.2f %10.2f" [lindex $island 0] [expr {$x / 1e3}] [expr {$y / 1e3}]]
}
close $fp
puts [read [open $report_dir/3_1_spares.txt]]

write_db $build_dir/3_1_spares.odb
