# ============================================================================
# delay_cell_report.tcl  Hold delay cells by the paths they serve
# ============================================================================

set script_file [file normalize [info script]]
source [file join [file dirname $script_file] .. flow settings.tcl]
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
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/delay_cells.txt"}]
set table_stem [file rootname $report_file]
set modes {func shift}

proc fail {message} {
    puts "DELAY CELL REPORT FAIL: $message"
    exit 1
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Checks of a JSON path report, each with its scalar fields and for each
# path section the points as instance, pin and arrival; the one of least
# slack is returned.
proc worst_check {text} {
    set worst [dict create]
    set check [dict create]
    set section ""
    set instance ""
    set pin ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^"(\w+)": \[$} $line -> section]} {
            dict set check $section {}
        } elseif {[regexp {^"instance": "(.*)",$} $line -> instance]} {
        } elseif {[regexp {^"pin": "(.*)",$} $line -> pin]} {
        } elseif {[regexp {^"arrival": ([^,]+),?$} $line -> time]} {
            dict lappend check $section [list [string map {\\\\ {}} $instance] $pin $time]
        } elseif {[regexp {^"(startpoint|endpoint|slack)": "?([^",]*)"?,?$} $line -> key value]} {
            dict set check $key [string map {\\\\ {}} $value]
            if {$key eq "slack"} {
                if {![dict size $worst] || $value < [dict get $worst slack]} {
                    set worst $check
                }
                set check [dict create]
            }
        }
    }
    return $worst
}

# ============================================================================
# Timing sessions
# ============================================================================
# Each mode is timed in a session of its own, since the port budgets of an
# SDC cannot be read twice in one session. With DELAY_REMOVE, a session
# first takes out the cells listed in that file, each load going back onto
# the cell's input net, and gives the worst hold slack. A moved pin has no
# wire in the parasitics, so that slack is a little low. Without
# DELAY_REMOVE, the session gives the worst hold path through each cell.
if {[info exists ::env(DELAY_MODE)]} {
    set mode $::env(DELAY_MODE)
    set threads 4
    source $flow_dir/views.tcl
    if {![file exists $db_file]} {
        fail "$db_file not found"
    }
    read_db $db_file
    set block [ord::get_db_block]
    if {$spef_dir ne ""} {
        set stem [file rootname [file tail $db_file]]
        foreach corner $corners {
            set spef_file [file join $spef_dir ${stem}_$corner.spef]
            if {![file exists $spef_file]} {
                fail "no parasitics for $corner: $spef_file not found"
            }
            read_spef -corner $corner $spef_file
        }
    }
    set ::clock_tree_built 1
    read_sdc [set sdc_$mode]
    if {$spef_dir eq ""} {
        apply_cell_settings
        estimate_parasitics -placement
    }

    if {[info exists ::env(DELAY_REMOVE)]} {
        set names [dict create]
        set fp [open $::env(DELAY_REMOVE)]
        foreach name [split [string trim [read $fp]] \n] {
            dict set names $name 1
        }
        close $fp
        set removed 0
        foreach inst [$block getInsts] {
            if {![dict exists $names [plain_name [$inst getName]]]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    set input [$pin getNet]
                } elseif {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach pin [$output getITerms] {
                $pin disconnect
                $pin connect $input
            }
            foreach port [$output getBTerms] {
                $port disconnect
                $port connect $input
            }
            odb::dbNet_destroy $output
            incr removed
        }
        if {$removed != [dict size $names]} {
            fail "[dict size $names] cells listed in $::env(DELAY_REMOVE), $removed found"
        }

        set fp [open $::env(DELAY_RESULT) a]
        foreach corner $corners {
            set failing [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set worst [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
            puts $fp [join [list $mode,$corner [$worst slack] [llength $failing] [get_full_name [$worst pin]]] \t]
        }
        close $fp
        exit 0
    }

    # Hold repair names its cells hold* in the resizer and hold_STAGE_N in
    # the ECO rounds. The spare islands' delay cells are left out.
    set cells [dict create]
    foreach inst [sta::network_leaf_instances] {
        set name [plain_name [get_full_name $inst]]
        set master [get_property $inst ref_name]
        if {[string match $spare_pattern $name]} continue
        if {[string match hold* $name] || $master in $hold_cells} {
            dict set cells $name [list $master $inst]
        }
    }

    # Each row: the path's ends and slack, the cell's own delay, the delay
    # of every delay cell on the path, and the launch and capture clock
    # arrivals at the path's registers.
    file mkdir [file dirname $table_stem]
    set fp [open ${table_stem}_$mode.tsv w]
    foreach corner $corners {
        dict for {name entry} $cells {
            lassign $entry master inst
            set pin [get_pins -of_objects $inst -filter "direction == output"]
            sta::redirect_string_begin
            report_checks -through $pin -path_delay min -scenes $corner -format json
            set check [worst_check [sta::redirect_string_end]]
            if {![dict size $check]} {
                puts $fp [join [list $corner $name $master none] \t]
                continue
            }

            set times [dict create]
            foreach point [dict get $check source_path] {
                lassign $point instance pin_name time
                if {[dict exists $cells $instance]} {
                    dict lappend times $instance $time
                }
            }
            set own 0.0
            set all 0.0
            dict for {instance arrivals} $times {
                set delay [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
                set all [expr {$all + $delay}]
                if {$instance eq $name} {
                    set own $delay
                }
            }
            set clock_path [expr {[dict exists $check source_clock_path] ? [dict get $check source_clock_path] : {}}]
            set launch [lindex [expr {[llength $clock_path] ? [lindex $clock_path end] : [lindex [dict get $check source_path] 0]}] 2]
            set capture 0.0
            if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]]} {
                set capture [lindex [dict get $check target_clock_path] end 2]
            }
            puts $fp [join [list $corner $name $master [dict get $check startpoint] [dict get $check endpoint] \
                [dict get $check slack] $own $all $launch $capture] \t]
        }
    }
    close $fp
    exit 0
}

proc run_session {mode {remove ""}} {
    set ::env(DELAY_MODE) $mode
    if {$remove ne ""} {
        set ::env(DELAY_REMOVE) $remove
        set ::env(DELAY_RESULT) $::table_stem.removed
    }
    set failed [catch {exec [info nameofexecutable] -no_splash -exit $::script_file >@ stdout 2>@ stderr} result]
    unset -nocomplain ::env(DELAY_MODE) ::env(DELAY_REMOVE) ::env(DELAY_RESULT)
    if {$failed} {
        fail "the $mode session stopped: $result"
    }
}

foreach mode $modes {
    run_session $mode
}

# ============================================================================
# Classes
# ============================================================================
# A cell serves the endpoint of the worst hold path through it. Macro
# inputs are told apart by macro and by kind of pin, and a register input
# by its pin: SCD is the scan shift path, D a functional path, unless a
# port starts or ends the path.
proc pin_kind {pin} {
    foreach {pattern kind} {
        ADDR address  DIN data  BM "bit mask"  WEN "write enable"  MEN "chip select"  REN "read enable"
    } {
        if {[string match *_$pattern* $pin]} {
            return [expr {[string match B_* $pin] ? "$kind, port B" : $kind}]
        }
    }
    return [lindex [split $pin {[}] 0]
}

proc unit_of {name} {
    return [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] ? $unit : "top"}]
}

proc classify {startpoint endpoint} {
    set end_pin ""
    set end_inst $endpoint
    regexp {^(.*)/([^/]+)$} $endpoint -> end_inst end_pin
    if {[string match *.u_macro $end_inst]} {
        return [list "macro inputs" "[lindex [split $end_inst .] 0] [pin_kind $end_pin]"]
    }
    if {$end_pin eq "SCD"} {
        set detail [unit_of $end_inst]
        if {![string match */* $startpoint]} {
            set detail "$startpoint port"
        }
        return [list "scan shift" $detail]
    }
    if {$end_pin eq ""} {
        return [list "port paths" "to [lindex [split $endpoint {[}] 0]"]
    }
    if {![string match */* $startpoint]} {
        return [list "port paths" "from [lindex [split $startpoint {[}] 0]"]
    }
    if {$end_pin eq "D"} {
        return [list "register to register" [unit_of $end_inst]]
    }
    return [list "other checks" "$end_pin [unit_of $end_inst]"]
}

set scenes {}
foreach mode $modes {
    foreach corner $corners {
        lappend scenes $mode,$corner
    }
}

# rows: {cell {mode,corner {startpoint endpoint slack own all launch capture}}}
set rows [dict create]
set masters [dict create]
foreach mode $modes {
    set fp [open ${table_stem}_$mode.tsv]
    while {[gets $fp line] >= 0} {
        set fields [split $line \t]
        lassign $fields corner name master
        dict set masters $name $master
        dict set rows $name $mode,$corner [lrange $fields 3 end]
    }
    close $fp
}
if {![dict size $rows]} {
    fail "no delay cell in $db_file"
}

# Each cell: class, detail, endpoint, master, its own delay at fast, and
# for each scene the clock offset at the path's ends (capture less
# launch), the slack with the cells, the slack without this cell alone,
# and the slack of the path without any of its delay cells.
set cells [dict create]
dict for {name by_scene} $rows {
    set class "no timed path"
    set detail "-"
    set served "-"
    set own_fast 0.0
    set offsets {}
    set with {}
    set alone {}
    set bare {}
    foreach scene $scenes {
        set row [expr {[dict exists $by_scene $scene] ? [dict get $by_scene $scene] : "none"}]
        if {[lindex $row 0] eq "none"} {
            foreach list {offsets with alone bare} {
                lappend $list ""
            }
            continue
        }
        lassign $row startpoint endpoint slack own all launch capture
        if {$served eq "-" || $scene eq "func,fast"} {
            lassign [classify $startpoint $endpoint] class detail
            set served $endpoint
            set own_fast $own
        }
        lappend offsets [expr {$capture - $launch}]
        lappend with $slack
        lappend alone [expr {$slack - $own}]
        lappend bare [expr {$slack - $all}]
    }
    dict set cells $name [list $class $detail $served [dict get $masters $name] $own_fast $offsets $with $alone $bare]
}
set classes [lsort -unique [lmap {name entry} $cells {lindex $entry 0}]]

proc members_of {class} {
    if {$class eq "all"} {
        return [dict values $::cells]
    }
    return [lmap {name entry} $::cells {expr {[lindex $entry 0] eq $class ? $entry : [continue]}}]
}

# ============================================================================
# Timing without each class
# ============================================================================
# Each class is taken out on its own, then every class together, and then
# the cells whose worst path keeps, in every scene and without any delay
# cell, the hold margin to which the ECO rounds repair.
proc worst {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

set unneeded [lmap {name entry} $cells {
    set bare [worst [lindex $entry 8]]
    expr {$bare ne "" && $bare >= $eco_hold_margin * 1e-9 ? $name : [continue]}
}]
file delete $table_stem.removed
foreach class [concat $classes all [list "bare paths held"]] {
    set list_file $table_stem.[string map {" " _} $class].list
    set fp [open $list_file w]
    foreach {name entry} $cells {
        if {$class eq "all" || [lindex $entry 0] eq $class || ($class eq "bare paths held" && $name in $unneeded)} {
            puts $fp $name
        }
    }
    close $fp
    foreach mode $modes {
        set fp [open $table_stem.removed a]
        puts $fp "class\t$class"
        close $fp
        run_session $mode $list_file
    }
}

# removed: {class {mode,corner {slack failing worst}}}
set removed [dict create]
set fp [open $table_stem.removed]
while {[gets $fp line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "class"} {
        set class [lindex $fields 1]
    } else {
        dict set removed $class [lindex $fields 0] [lrange $fields 1 end]
    }
}
close $fp

# ============================================================================
# Report
# ============================================================================
proc largest {values} {
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : ""}]
}

proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f [ns $value]]
}

proc column {members field index} {
    return [lsearch -all -inline -not -exact [lmap member $members {lindex $member $field $index}] ""]
}

# Cells whose slack goes below zero in some scene, by scene
proc failing {members field} {
    set counts {}
    foreach scene $::scenes index [lsearch -all $::scenes *] {
        set count 0
        foreach value [column $members $field $index] {
            incr count [expr {$value < 0}]
        }
        if {$count} {
            lappend counts "[string map {, " "} $scene] $count"
        }
    }
    return [expr {[llength $counts] ? [join $counts {, }] : "none"}]
}

set lines {}
lappend lines "database     $db_file"
lappend lines "parasitics   [expr {$spef_dir eq "" ? "estimated from placement" : $spef_dir}]"
set by_master [dict create]
dict for {name entry} $cells {
    dict incr by_master [lindex $entry 3]
}
lappend lines "delay cells  [dict size $cells]: [join [lmap {master count} $by_master {format "%d %s" $count $master}] {, }]"

# Worst slack with every cell and with each class taken out
lappend lines ""
lappend lines "worst hold slack in ns at the class's endpoints with every delay cell, and of the block"
lappend lines "with the class taken out (failing endpoints); delay is the cells' own delay at fast, summed"
set header [format "%-22s %6s %8s" class cells delay]
foreach scene $scenes {
    append header [format " %19s" [string map {, " "} $scene]]
}
lappend lines $header
foreach class [concat $classes all] {
    set members [members_of $class]
    set line [format "%-22s %6d %8.3f" $class [llength $members] [ns [tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 4}]]]]
    foreach scene $scenes index [lsearch -all $scenes *] {
        set without "-"
        if {[dict exists $removed $class $scene]} {
            lassign [dict get $removed $class $scene] slack count
            set without [format "%s (%d)" [figure $slack] $count]
        }
        append line [format " %6s %12s" [figure [worst [column $members 6 $index]]] $without]
    }
    lappend lines $line
}
set line [format "%-22s %6d %8.3f" "bare paths held" [llength $unneeded] \
    [ns [tcl::mathop::+ 0.0 {*}[lmap name $unneeded {lindex [dict get $cells $name] 4}]]]]
foreach scene $scenes {
    lassign [dict get $removed "bare paths held" $scene] slack count
    append line [format " %6s %12s" "" [format "%s (%d)" [figure $slack] $count]]
}
lappend lines $line
lappend lines ""
lappend lines "worst endpoint with each class taken out"
dict for {class by_scene} $removed {
    foreach scene $scenes {
        if {![dict exists $by_scene $scene]} continue
        lassign [dict get $by_scene $scene] slack count worst
        if {$count} {
            lappend lines [format "%-22s %-12s %7s  %s" $class [string map {, " "} $scene] [figure $slack] $worst]
        }
    }
}

# Cells that their own path needs
lappend lines ""
lappend lines "cells whose path fails without the cell alone, and without every delay cell on it"
lappend lines [format "%-22s %6s %7s %7s  %s" class cells alone bare "bare paths failing in"]
foreach class [concat $classes all] {
    set members [members_of $class]
    set alone 0
    set bare 0
    foreach member $members {
        set value [worst [lindex $member 7]]
        incr alone [expr {$value ne "" && $value < 0}]
        set value [worst [lindex $member 8]]
        incr bare [expr {$value ne "" && $value < 0}]
    }
    lappend lines [format "%-22s %6d %7d %7d  %s" $class [llength $members] $alone $bare [failing $members 8]]
}

# Each class by detail, with the clock offset behind it
set slow_index [lsearch $scenes func,slow]
set fast_index [lsearch $scenes func,fast]
foreach class $classes {
    set members [members_of $class]
    lappend lines ""
    lappend lines "$class by [expr {$class eq "macro inputs" ? "macro and pin" : "unit or port"}]: clock offset in ns at the"
    lappend lines "path's ends (capture less launch, func), worst slack with the cells and of the bare path"
    lappend lines [format "%-30s %5s %5s %6s %20s %7s %7s" "" cells ends slow "fast min mean max" with bare]
    foreach detail [lsort -unique [lmap member $members {lindex $member 1}]] {
        set group [lmap member $members {expr {[lindex $member 1] eq $detail ? $member : [continue]}}]
        set fast [column $group 5 $fast_index]
        lappend lines [format "%-30s %5d %5d %6s %6s %6s %6s %7s %7s" $detail [llength $group] \
            [llength [lsort -unique [lmap member $group {lindex $member 2}]]] \
            [figure [mean [column $group 5 $slow_index]]] \
            [figure [worst $fast]] [figure [mean $fast]] [figure [largest $fast]] \
            [figure [worst [concat {*}[lmap member $group {lindex $member 6}]]]] \
            [figure [worst [concat {*}[lmap member $group {lindex $member 8}]]]]]
    }
}

file mkdir [file dirname $report_file]
set fp [open $report_file w]
foreach line $lines {
    puts $line
    puts $fp $line
}
close $fp
puts "DELAY CELL REPORT: $report_file"
exit 0
