# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
read_db $db_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc check {ok message} {
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / 1e3}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set tolerance 0.5

# The outline is sized for the base netlist at target_util. The final
# revision adds about 8% of cells in the same outline, which the plan
# budgets at 55%.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
    set target_util 0.55
}

# ============================================================================
# Outline and utilization
# ============================================================================
lassign [box_um [$block getDieArea]]  die_x0  die_y0  die_x1  die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
check [expr {abs($die_w / $die_h - $aspect) < 1e-3}] \
    [format "outline %.2f x %.2f um is %.1f:2" $die_w $die_h [expr {2.0 * $die_w / $die_h}]]
set inset [tcl::mathfunc::min [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] \
    [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
check [expr {$inset >= $core_margin}] [format "core inset by at least %.2f um" $inset]

# The plan's figure counts the scan-inserted netlist, without the buffers,
# delay cells and diodes that placement, repair and routing add. Fill cells
# count in neither figure, and the spare islands are given apart.
set cell_area 0.0
set netlist_area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_pattern [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]
            && [$master getType] ne "CORE_ANTENNACELL"} {
        set netlist_area [expr {$netlist_area + $area}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set util [expr {$netlist_area / $free_area}]
check [expr {$util <= $target_util + 0.005 && $util >= $target_util - 0.01}] \
    [format "utilization %.1f%% of the netlist against %.0f%%, %.1f%% with the spares, %.1f%% with placement buffers" \
        [expr {100 * $util}] [expr {100 * $target_util}] [expr {100 * ($netlist_area + $spare_area) / $free_area}] \
        [expr {100 * $cell_area / $free_area}]]

# ============================================================================
# Macro rows
# ============================================================================
proc macro_of {wrapper} {
    foreach inst $::macros {
        if {[string match "$wrapper.*" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set middle    [expr {($core_x0 + $core_x1) / 2.0}]
set west_edge [expr {$middle - $column_width / 2.0 - $macro_halo}]
set east_edge [expr {$middle + $column_width / 2.0 + $macro_halo}]

check [expr {[llength $macros] == 2 * [llength $macro_rows] / 3}] "[llength $macros] macros"
foreach {row wrappers orient} $macro_rows {
    lassign $wrappers west east
    foreach wrapper $wrappers {
        set inst [macro_of $wrapper]
        if {$inst eq ""} {
            check 0 "$wrapper has a macro"
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set row_box($row,$wrapper) [list $x0 $y0 $x1 $y1]
        check [expr {[$inst getOrient] eq $orient}] "$wrapper in row $row is [$inst getOrient], planned $orient"
        check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$wrapper is fixed"
        check [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] \
            "$wrapper lies inside the core"
        set origin [$inst getLocation]
        check [expr {[lindex $origin 0] % 5 == 0 && [lindex $origin 1] % 5 == 0}] \
            "$wrapper on the manufacturing grid"
    }
    if {![info exists row_box($row,$west)] || ![info exists row_box($row,$east)]} continue
    check [expr {abs([lindex $row_box($row,$west) 1] - [lindex $row_box($row,$east) 1]) < $tolerance}] \
        "row $row stands at one height"
    set row_y0($row) [lindex $row_box($row,$west) 1]
    set row_y1($row) [tcl::mathfunc::max [lindex $row_box($row,$west) 3] [lindex $row_box($row,$east) 3]]
    check [expr {abs([lindex $row_box($row,$west) 2] - $west_edge) < $tolerance}] \
        [format "row %d west macro ends at the column, %.2f um" $row [lindex $row_box($row,$west) 2]]
    if {$east eq "u_noise_ram"} {
        check [expr {$core_x1 - [lindex $row_box($row,$east) 2] < $track_pitch_x + 1e-3}] \
            "u_noise_ram stands against the east side of the core"
    } else {
        check [expr {abs([lindex $row_box($row,$east) 0] - $east_edge) < $tolerance}] \
            [format "row %d east macro starts at the column, %.2f um" $row [lindex $row_box($row,$east) 0]]
    }
}

if {[array size row_y0] == 4} {
    check [expr {$core_y1 - $row_y1(1) < 3.78 + 1e-3}] "row 1 along the north side of the core"
    check [expr {abs($row_y0(4) - $core_y0) < 1e-3}] "row 4 along the south side of the core"
    check [expr {$row_y0(1) - $row_y1(2) >= 2 * $macro_halo}] \
        [format "histogram channel %.2f um between rows 1 and 2" [expr {$row_y0(1) - $row_y1(2)}]]
    check [expr {abs($row_y0(2) - $row_y1(3) - $row_gap) < $tolerance + 3.78}] \
        [format "rows 2 and 3 back to back, %.2f um apart" [expr {$row_y0(2) - $row_y1(3)}]]
    check [expr {$row_y0(3) - $row_y1(4) >= 2 * $macro_halo}] \
        [format "main channel %.2f um between rows 3 and 4" [expr {$row_y0(3) - $row_y1(4)}]]
}

# ============================================================================
# Keep-outs
# ============================================================================
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $macro_halo && $x0 < $mx1 + $macro_halo &&
            $y1 > $my0 - $macro_halo && $y0 < $my1 + $macro_halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] inside the halo of [$macro getName]"
            }
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside a macro halo of $macro_halo um"

set rows_inside 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $macro_halo + 1e-3 && $x0 < $mx1 + $macro_halo - 1e-3 &&
            $y1 > $my0 - $macro_halo + 1e-3 && $y0 < $my1 + $macro_halo - 1e-3} {
            incr rows_inside
        }
    }
}
check [expr {$rows_inside == 0}] "$rows_inside rows inside a macro halo"

# ============================================================================
# Pins by interface
# ============================================================================
proc pin_place {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] {*}[box_um $box]]
        }
    }
    return {}
}

proc edge_of {x0 y0 x1 y1} {
    if {$x0 <= $::die_x0 + 1e-3} { return west }
    if {$x1 >= $::die_x1 - 1e-3} { return east }
    if {$y0 <= $::die_y0 + 1e-3} { return south }
    if {$y1 >= $::die_y1 - 1e-3} { return north }
    return inside
}

set line_box  $row_box(4,u_line_ram)
set noise_box $row_box(4,u_noise_ram)
set main_y0   [expr {[lindex $line_box 3] + $macro_halo}]
set event_y0  [expr {[lindex $noise_box 3] + $macro_halo}]
set main_y1   [expr {$row_y0(3) - $macro_halo}]
set field_x0  [lindex $line_box 2]
set field_x1  [lindex $noise_box 0]
set column_x0 [expr {$middle - $column_width / 2.0}]
set column_x1 [expr {$middle + $column_width / 2.0}]

# Interface, name patterns, edge, span along the edge, layers
set interfaces [list \
    pixels       {pix_*}                         west  [list $main_y0 $main_y1]     $pin_layer_h \
    events       {evt_*}                         east  [list $event_y0 $main_y1]    $pin_layer_h \
    bus_in       {dmw_in_*}                      south [list $column_x0 $column_x1] $pin_layer_v \
    bus_out      {dmw_out_*}                     north [list $column_x0 $column_x1] $pin_layer_v \
    apb_scan     {apb_* scan_*}                  south [list $field_x0 $field_x1]   $pin_layer_v \
    clocks       {clk rst_n pclk presetn}        south [list $field_x0 $field_x1]   $pin_layer_v \
]

set placed {}
foreach {name patterns edge span layers} $interfaces {
    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set hit 1 }
        }
        if {!$hit} continue
        incr count
        dict set placed $port 1
        set place [pin_place $bterm]
        if {$place eq ""} {
            incr wrong
            puts "      $port has no pin"
            continue
        }
        lassign $place layer x0 y0 x1 y1
        set along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
        if {[edge_of $x0 $y0 $x1 $y1] ne $edge || $along < [lindex $span 0] || $along > [lindex $span 1] ||
            $layer ni $layers} {
            incr wrong
            if {$wrong <= 3} {
                puts [format "      %s on %s at %.2f, %.2f" $port $layer $x0 $y0]
            }
        }
    }
    check [expr {$count > 0 && $wrong == 0}] [format "%s: %d pins on the %s edge, %.0f to %.0f um, on %s" \
        $name $count $edge {*}$span [join $layers " or "]]
}

set stray {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        lappend stray [$bterm getName]
    }
}
check [expr {[llength $stray] == 0}] "every signal pin belongs to an interface [lrange $stray 0 4]"

# The two halves of the write bus line up bit for bit
set worst 0.0
foreach in [$block getBTerms] {
    if {![string match dmw_in_* [$in getName]]} continue
    set out [$block findBTerm [string map {dmw_in_ dmw_out_} [$in getName]]]
    if {$out eq "NULL"} continue
    set worst [expr {max($worst, abs([lindex [pin_place $in] 1] - [lindex [pin_place $out] 1]))}]
}
check [expr {$worst <= 2.0}] [format "write bus bits line up within %.2f um" $worst]

# ============================================================================
# Routing and supply layers
# ============================================================================
set limits [read [open [file join $project_dir signoff $design.limits.toml]]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

foreach {name range} [list signal $signal_layers clock $clock_layers] {
    set top [lindex [split $range -] end]
    check [expr {[[$tech findLayer $top] getRoutingLevel] <= $top_level}] \
        "$name routing $range stays at or below $top_layer"
}
check [expr {[lindex [split $signal_layers -] end] eq $top_layer}] "signals may use $top_layer"

# Routed wires against top_layer are judged by the sign-off command's
# routing check, so only the flow's settings are held here.

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    check [expr {[dict keys $pin_layers] eq $top_supply_layer}] \
        "$net_name pins on [join [dict keys $pin_layers] {, }]"
    set above {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [expr {[$shape isVia] ? "" : [$shape getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $supply_level} {
                dict set above [$layer getName] 1
            }
        }
    }
    check [expr {[dict size $above] == 0}] "$net_name draws nothing above $top_supply_layer [dict keys $above]"
}

# ============================================================================
# Scan
# ============================================================================
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Back through buffers, inverters and clock gates to a port
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set pin [driver_of $net]
        if {$pin eq ""} {
            return ""
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Forward through buffers, hold delay cells and the AND gates that hold
# scan_out low outside shift (their other input from the scan enable port)
# to the next scan input or scan output
proc next_links {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set mterm [[$pin getMTerm] getName]
            if {$mterm eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$mterm eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$mterm eq "A" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$mterm eq "A" && [string match sg13g2_and2_* [[$inst getMaster] getName]]
                      && [source_port [[$inst findITerm B] getNet]] eq $::scan_enable_port} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set plain {}
set scan_flops {}
set scan_enable_ok 1
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master] || [string match $spare_pattern [$inst getName]]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        if {![string match $scan_exclude [$inst getName]]} {
            lappend plain [$inst getName]
        }
        continue
    }
    dict set scan_flops $inst 0
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne $scan_enable_port} {
        set scan_enable_ok 0
    }
}
check [expr {[llength $plain] == 0}] \
    "every flop but the synchronizers' first stages is a scan flop [lrange $plain 0 4]"
check $scan_enable_ok "every scan enable comes from $scan_enable_port"

set chain_lengths {}
set chain_ok 1
for {set chain 0} {$chain < 8} {incr chain} {
    set expected_clock [expr {$chain == 7 ? "pclk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            puts "      chain $chain forks or stops after $length flops"
            set chain_ok 0
            break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
            set ended [expr {$target eq "scan_out\[$chain\]"}]
            break
        }
        if {[dict get $scan_flops $target]} {
            puts "      chain $chain meets [$target getName] a second time"
            set chain_ok 0
            break
        }
        dict set scan_flops $target 1
        incr length
        set clock [source_port [[$target findITerm CLK] getNet]]
        if {$clock ne $expected_clock} {
            puts "      chain $chain holds [$target getName] on $clock"
            set chain_ok 0
        }
        set net [[$target findITerm Q] getNet]
    }
    if {!$ended} {
        set chain_ok 0
    }
    lappend chain_lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
check $chain_ok "eight chains from scan_in to scan_out, chain 7 on pclk: $chain_lengths"
check [expr {$missing == 0}] "$missing scan flops on no chain"
set clk_lengths [lrange $chain_lengths 0 6]
check [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 1}] \
    "clk chain lengths differ by at most one"

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
    puts "check_floorplan: $failures failed in $db_file"
    exit 1
}
puts "check_floorplan: all passed in $db_file"
exit 0
