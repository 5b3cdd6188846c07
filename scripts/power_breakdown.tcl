# ============================================================================
# power_breakdown.tcl  Sign-off power by kind of cell and unit
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/backend_settings.tcl
source $flow_dir/clock_regions.tcl

# POWER_DIR is the power folder of a sign-off run, which holds the script,
# the per-instance table and the group lists of its power check.
set power_dir [file normalize $::env(POWER_DIR)]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file dirname $power_dir]/power_breakdown.txt"}]
set leaf_count 20

proc fail {message} {
    puts "POWER BREAKDOWN FAIL: $message"
    exit 1
}

foreach file {power.tcl instances.tsv clocks.log ports.sdc} {
    if {![file exists $power_dir/$file]} {
        fail "$power_dir/$file not found"
    }
}

# Sums of the kit's slightly negative internal powers print as zero
proc milliwatts {watts} {
    return [format %.3f [expr {abs($watts) < 5e-7 ? 0.0 : $watts * 1e3}]]
}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# ============================================================================
# Sign-off's figures
# ============================================================================
set signoff [dict create]
set fp [open $power_dir/instances.tsv]
gets $fp
while {[gets $fp line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set signoff $name [list $cell $internal $switching $leakage $total]
}
close $fp

# Sign-off's own groups: registers, and every cell with a clock on an output
set group_of [dict create]
set fp [open $power_dir/clocks.log]
while {[gets $fp line] >= 0} {
    if {[regexp {^GROUP (\w+) (\S+)$} $line -> group name]} {
        dict set group_of $name $group
    }
}
close $fp

set run_text ""
set signoff_groups {}
set report_json [file join [file dirname $power_dir] report.json]
if {[file exists $report_json]} {
    set fp [open $report_json]
    set text [read $fp]
    close $fp
    if {[regexp {mW on the run (\S+), mode (\w+), corner (\w+)} $text -> run mode corner]} {
        set run_text "run $run, mode $mode, corner $corner"
    }
    foreach group {macro clock sequential combinational} {
        if {[regexp "\"${group}_power_mw\": (\[-0-9.eE+\]+)" $text -> watts]} {
            lappend signoff_groups $group $watts
        }
    }
}

# ============================================================================
# Sign-off's power session, again
# ============================================================================
# The Liberty files (the macros' with their clocked arcs made combinational),
# database, parasitics, port drivers and activity are those named at the
# head of sign-off's script, so every instance draws what it drew there.
namespace eval ::so {}
set fp [open $power_dir/power.tcl]
foreach line [split [read $fp] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
        eval $line
    }
}
close $fp

set_thread_count 4
foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
if {$::so::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
source $::so::annotate
set scene [sta::cmd_scene]

set instances [dict create]
set session_total 0.0
set signoff_total 0.0
set largest_gap 0.0
foreach inst [sta::network_leaf_instances] {
    set name [plain_name $inst]
    if {![dict exists $signoff $name]} {
        fail "$name is not in sign-off's instances.tsv"
    }
    dict set instances $name $inst
    set total [lindex [sta::instance_power $inst $scene] 3]
    set listed [lindex [dict get $signoff $name] 4]
    set session_total [expr {$session_total + $total}]
    set signoff_total [expr {$signoff_total + $listed}]
    set largest_gap [expr {max($largest_gap, abs($total - $listed))}]
}
if {[dict size $instances] != [dict size $signoff]} {
    fail "sign-off lists [dict size $signoff] instances, this session [dict size $instances]"
}
if {abs($session_total - $signoff_total) > 1e-6 * $signoff_total} {
    fail "this session gives [milliwatts $session_total] mW, sign-off [milliwatts $signoff_total] mW"
}

# ============================================================================
# Kind of each instance
# ============================================================================
# Hold repair names its cells hold* in the resizer and hold_STAGE_N in the
# ECO rounds. The spare islands' delay cells are spares, not repair.
set kind_of [dict create]
dict for {name figures} $signoff {
    set cell [lindex $figures 0]
    set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "combinational"}]
    if {$cell in $sram_masters} {
        set kind macro
    } elseif {$cell in $fill_cells} {
        set kind fill
    } elseif {[string match $spare_pattern $name]} {
        set kind [expr {$group eq "sequential" ? "register" : "logic"}]
    } elseif {[string match hold* $name] || $cell in $hold_cells} {
        set kind delay
    } elseif {$group eq "clock"} {
        set kind [expr {$cell eq $gate_master ? "gate" : "clock"}]
    } elseif {$group eq "sequential"} {
        set kind register
    } else {
        set kind logic
    }
    dict set kind_of $name $kind
}

proc names_of {kind} {
    return [dict keys [dict filter $::kind_of value $kind]]
}

# ============================================================================
# Clock nets: wire, register clock pins and the rest
# ============================================================================
# A clock cell's switching power is split over its output net in the ratio
# of the net's extracted wire capacitance, the register clock pins'
# capacitance and the other pins' capacitance.
set share [dict create wire 0.0 register_pin 0.0 clock 0.0 gate 0.0]
set leaves {}
foreach name [concat [names_of clock] [names_of gate]] {
    set kind [dict get $kind_of $name]
    set switching [lindex [dict get $signoff $name] 2]
    foreach pin [get_pins -of_objects [dict get $instances $name] -filter "direction == output"] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set total [$net capacitance $scene max]
        if {$total <= 0} continue
        set wire [$net wire_capacitance $scene max]
        set register_pins 0.0
        set registers 0
        set loads [get_pins -of_objects $net -filter "direction == input"]
        foreach load $loads {
            set load_name [plain_name [$load instance]]
            if {[dict exists $kind_of $load_name] && [dict get $kind_of $load_name] eq "register"} {
                set register_pins [expr {$register_pins + [[$load liberty_port] capacitance $scene max]}]
                incr registers
            }
        }
        dict set share wire [expr {[dict get $share wire] + $switching * $wire / $total}]
        dict set share register_pin [expr {[dict get $share register_pin] + $switching * $register_pins / $total}]
        dict set share $kind [expr {[dict get $share $kind] + $switching * ($total - $wire - $register_pins) / $total}]
        if {$registers} {
            lappend leaves [list [[sta::sta_to_db_net $net] getName] [llength $loads] $registers [expr {$wire * 1e15}] \
                [expr {$switching * $wire / $total}]]
        }
    }
}

# ============================================================================
# Register clock pins
# ============================================================================
# Every register pin but the clock is given no transitions, keeping its
# duty, so that the register's internal power is what its clock pin alone
# draws. Its other internal power is the rest. All duties are read before
# the first setting, since after each setting the tool propagates every
# activity again at the next reading.
set registers [names_of register]
set quiet {}
foreach name $registers {
    foreach pin [get_pins -of_objects [dict get $instances $name]] {
        if {[$pin is_pwr_gnd] || [$pin port_name] eq "CLK"} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set clock_pin_internal 0.0
foreach name $registers {
    set clock_pin_internal [expr {$clock_pin_internal + [lindex [sta::instance_power [dict get $instances $name] $scene] 0]}]
}

# ============================================================================
# Groups
# ============================================================================
proc sum {names column} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [lindex [dict get $::signoff $name] $column]}]
    }
    return $total
}

proc dynamic {names} {
    return [expr {[sum $names 1] + [sum $names 2]}]
}

set rows {}
foreach name [lsort [names_of macro]] {
    lappend rows [list "macro $name" [dynamic [list $name]]]
}
set clock_cells [names_of clock]
set gates [names_of gate]
set register_internal [sum $registers 1]
set clock_rows [list \
    [list "clock tree buffers and inverters" [expr {[sum $clock_cells 1] + [dict get $share clock]}]] \
    [list "clock gates" [expr {[sum $gates 1] + [dict get $share gate]}]] \
    [list "register clock pins" [expr {$clock_pin_internal + [dict get $share register_pin]}]] \
    [list "clock wire" [dict get $share wire]]]
set clock_network 0.0
foreach row $clock_rows {
    set clock_network [expr {$clock_network + [lindex $row 1]}]
}
lappend rows {*}$clock_rows
lappend rows [list "registers, clock pins aside" [expr {$register_internal - $clock_pin_internal + [sum $registers 2]}]]
lappend rows [list "combinational logic" [dynamic [concat [names_of logic] [names_of fill]]]]
lappend rows [list "delay cells" [dynamic [names_of delay]]]
lappend rows [list "leakage, every cell" [sum [dict keys $signoff] 3]]

set lines {}
lappend lines "power folder  $power_dir"
if {$run_text ne ""} {
    lappend lines "workload      $run_text"
}
lappend lines [format "instances     %d, this session %.4f mW, sign-off %.4f mW, largest gap on one instance %.2e mW" \
    [dict size $instances] [expr {$session_total * 1e3}] [expr {$signoff_total * 1e3}] [expr {$largest_gap * 1e3}]]
lappend lines ""
lappend lines "power by kind of cell, leakage apart, in mW"
set sum_of_rows 0.0
foreach row $rows {
    lassign $row label watts
    set sum_of_rows [expr {$sum_of_rows + $watts}]
    lappend lines [format "%-44s %9s %6.1f%%" $label [milliwatts $watts] [expr {100.0 * $watts / $signoff_total}]]
}
lappend lines [format "%-44s %9s" "sum of the rows" [milliwatts $sum_of_rows]]
lappend lines [format "%-44s %9s" "sign-off total" [milliwatts $signoff_total]]
lappend lines [format "%-44s %9s  (the four clock rows)" "clock network" [milliwatts $clock_network]]

# Counts and leakage of each kind
lappend lines ""
lappend lines [format "%-12s %7s %10s %10s %10s" kind cells internal switching leakage]
foreach kind {macro clock gate register logic delay fill} {
    set names [names_of $kind]
    lappend lines [format "%-12s %7d %10s %10s %10s" $kind [llength $names] \
        [milliwatts [sum $names 1]] [milliwatts [sum $names 2]] [milliwatts [sum $names 3]]]
}
lappend lines [format "%-12s %7s %10s" "clock pins" "" [milliwatts $clock_pin_internal]]

# Sign-off's own groups, for comparison
if {[llength $signoff_groups]} {
    lappend lines ""
    lappend lines "sign-off's own groups in mW, leakage included"
    foreach {group watts} $signoff_groups {
        lappend lines [format "%-14s %9.3f" $group $watts]
    }
}

# ============================================================================
# Units
# ============================================================================
# Cells named after a unit keep it, and registers named after none are the
# top module's own. Every other cell takes the unit of the nearest of those
# that it feeds, then of the nearest one that drives it. The clock tree's
# buffers and the spares stand apart.
set block [ord::get_db_block]
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        dict set owner $inst $unit
        lappend queue $inst
    } elseif {[dict exists $kind_of $name] && [dict get $kind_of $name] eq "register" && ![string match $spare_pattern $name]} {
        dict set owner $inst top
        lappend queue $inst
    }
}
foreach direction {back forward} {
    set seen [dict create]
    if {$direction eq "forward"} {
        set queue [dict keys $owner]
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set inst [lindex $queue $head]
        set unit [dict get $owner $inst]
        foreach pin [$inst getITerms] {
            if {$direction eq "back" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach other [$net getITerms] {
                if {$direction eq "back" && ![$other isOutputSignal]} continue
                set next [$other getInst]
                if {![dict exists $owner $next]} {
                    dict set owner $next $unit
                    lappend queue $next
                }
            }
        }
    }
}

set unit_power [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $signoff $name]} continue
    if {[string match $spare_pattern $name]} {
        set unit spares
    } elseif {[dict get $kind_of $name] eq "fill"} {
        set unit fill
    } elseif {[dict get $kind_of $name] eq "clock"} {
        set unit "clock tree"
    } elseif {[dict exists $owner $inst]} {
        set unit [dict get $owner $inst]
    } else {
        set unit top
    }
    lassign [dict get $signoff $name] cell internal switching leakage
    dict update unit_power $unit figures {
        lassign [expr {[info exists figures] ? $figures : {0.0 0.0}}] dynamic static
        set figures [list [expr {$dynamic + $internal + $switching}] [expr {$static + $leakage}]]
    }
    dict incr unit_cells $unit
}

lappend lines ""
lappend lines "power by unit in mW"
lappend lines [format "%-22s %7s %9s %9s %9s %7s" unit cells dynamic leakage total share]
set unit_sum 0.0
foreach unit [lsort [dict keys $unit_power]] {
    lassign [dict get $unit_power $unit] dynamic static
    set total [expr {$dynamic + $static}]
    set unit_sum [expr {$unit_sum + $total}]
    lappend lines [format "%-22s %7d %9s %9s %9s %6.1f%%" $unit [dict get $unit_cells $unit] \
        [milliwatts $dynamic] [milliwatts $static] [milliwatts $total] [expr {100.0 * $total / $signoff_total}]]
}
lappend lines [format "%-22s %7s %9s %9s %9s" "sum of the units" "" "" "" [milliwatts $unit_sum]]

# ============================================================================
# Longest register leaves
# ============================================================================
file mkdir [file dirname $report_file]
set length_file [file rootname $report_file]_leaves.txt
suppress_message GRT 240
report_wire_length -net [lmap leaf $leaves {string map {\\ {}} [lindex $leaf 0]}] -detailed_route -file $length_file
set length_of [dict create]
set fp [open $length_file]
while {[gets $fp line] >= 0} {
    if {[regexp {^drt: (\S+) (\S+) } $line -> net length]} {
        dict set length_of $net $length
    }
}
close $fp

set leaf_length 0.0
set measured {}
foreach leaf $leaves {
    lassign $leaf net load_count count capacitance watts
    set length [expr {[dict exists $length_of $net] ? [dict get $length_of $net] : 0.0}]
    set leaf_length [expr {$leaf_length + $length}]
    lappend measured [list [string map {\\ {}} $net] $load_count $count $length $capacitance $watts]
}
lappend lines ""
lappend lines "register leaf nets by routed length, longest $leaf_count of [llength $leaves], [format %.0f $leaf_length] um in all"
lappend lines [format "%-60s %5s %9s %7s %7s %8s" net loads registers um fF "wire uW"]
foreach leaf [lrange [lsort -real -decreasing -index 3 $measured] 0 [expr {$leaf_count - 1}]] {
    lassign $leaf net load_count count length capacitance watts
    lappend lines [format "%-60s %5d %9d %7.0f %7.1f %8.2f" $net $load_count $count $length $capacitance [expr {$watts * 1e6}]]
}

# ============================================================================
# Report
# ============================================================================
if {abs($sum_of_rows - $signoff_total) > 1e-6 * $signoff_total || abs($unit_sum - $signoff_total) > 1e-6 * $signoff_total} {
    foreach line $lines {
        puts $line
    }
    fail "the rows do not add up to sign-off's total"
}
set fp [open $report_file w]
foreach line $lines {
    puts $line
    puts $fp $line
}
close $fp
puts "POWER BREAKDOWN: $report_file"
exit 0
