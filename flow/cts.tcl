# ============================================================================
# cts.tcl  Clock trunk, regional trees, early macros, timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/backend_settings.tcl
source $flow_dir/views.tcl
source $flow_dir/clock_regions.tcl

read_db $build_dir/4_place.odb
apply_cell_settings
read_sdc $sdc_func
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set clock_net   [[$block findBTerm clk] getNet]
set pclock_net  [[$block findBTerm pclk] getNet]
set trunk_cell  [[ord::get_db] findMaster $cts_trunk_buffer]
set root_cell   [[ord::get_db] findMaster $cts_root_buffer]

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# ============================================================================
# Clock regions
# ============================================================================
# A tree built straight across the macro rows is routed around them, up to
# 2 mm further than it was balanced for. The clock is therefore split into
# regions that no macro crosses. A band of macro rows that touches the
# north or south edge of the core belongs to the channel beside it. A band
# with channels on both sides is cut into strips at the gaps between its
# macros, and the strip nearest the clock pin carries the trunk.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

set bands {}
foreach box [lsort -real -index 1 $macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {[llength $bands] && $y0 <= [lindex $bands end 1] + 2 * $macro_halo} {
        lset bands end 1 [expr {max([lindex $bands end 1], $y1)}]
    } else {
        lappend bands [list $y0 $y1]
    }
}

# Inner bands, each with the x extent of its strips
set inner_bands {}
foreach band $bands {
    lassign $band y0 y1
    if {$y0 < $core_y0 + 2 * $macro_halo || $y1 > $core_y1 - 2 * $macro_halo} continue
    set spans {}
    foreach box [lsort -real -index 0 $macro_boxes] {
        lassign $box x0 bottom x1 top
        if {$top < $y0 || $bottom > $y1} continue
        if {[llength $spans] && $x0 <= [lindex $spans end 1]} {
            lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
        } else {
            lappend spans [list $x0 $x1]
        }
    }
    set strips {}
    set left $core_x0
    foreach span $spans {
        lappend strips [list $left [lindex $span 0]]
        set left [lindex $span 1]
    }
    lappend strips [list $left $core_x1]
    lappend inner_bands [list $y0 $y1 $strips]
}

proc region_of {x y} {
    set channel 0
    foreach band $::inner_bands {
        lassign $band y0 y1 strips
        if {$y >= $y0 && $y <= $y1} {
            set nearest 0
            set nearest_distance 1e9
            for {set index 0} {$index < [llength $strips]} {incr index} {
                lassign [lindex $strips $index] left right
                set distance [expr {max(0.0, $left - $x, $x - $right)}]
                if {$distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            return "strip_${channel}_$nearest"
        }
        if {$y > $y1} {
            incr channel
        }
    }
    return "channel_$channel"
}

# The clock pin, and the strip of the first inner band that the trunk climbs
lassign [pin_location [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set pin_y [expr {max($pin_y, $core_y0)}]
set spine_x $pin_x
set spine_distance 1e9
foreach strip [lindex $inner_bands 0 2] {
    lassign $strip left right
    set distance [expr {max(0.0, $left - $pin_x, $pin_x - $right)}]
    if {$distance < $spine_distance} {
        set spine_x [expr {($left + $right) / 2.0}]
        set spine_distance $distance
    }
}

# ============================================================================
# Macro clock pins off the tree
# ============================================================================
# The macros are clocked ahead of the registers, so their clock pins are
# hung back on the tree after it is built and balanced.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne $clock_net} continue
        dict lappend macro_clock_pins $inst [[$pin getMTerm] getName]
        $pin disconnect
    }
}

# ============================================================================
# Clock gates by region
# ============================================================================
# A gate whose registers lie in several regions is cloned, one gate for the
# registers of each region, and every gate stands among its own registers.
proc regions_of_loads {net} {
    set groups [dict create]
    foreach pin [loads_of $net] {
        lassign [pin_location $pin] x y
        dict lappend groups [region_of $x $y] [list $pin $x $y]
    }
    return $groups
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set groups [regions_of_loads $gated_net]
    set order [lsort -decreasing -command {apply {{a b} {
        expr {[llength [dict get $::groups $a]] - [llength [dict get $::groups $b]]}
    }}} [dict keys $groups]]
    foreach region $order {
        set group [dict get $groups $region]
        if {$region eq [lindex $order 0]} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
            foreach term {GATE SCE CLK} {
                [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
            }
            set branch [clock_net_named "[$gated_net getName]_$region"]
            [$gate findITerm GCLK] connect $branch
            foreach load $group {
                set pin [lindex $load 0]
                $pin disconnect
                $pin connect $branch
            }
        }
        place_at $gate {*}[centroid [lmap load $group {lrange $load 1 2}]]
        lappend gates [list $gate $region]
    }
}

# ============================================================================
# Regional roots and trunk
# ============================================================================
# Each region gets a root buffer among its loads. A buffer chain runs to it
# from the clock pin up the trunk strip, then along the channel below the
# region if it is a strip, and then across to the root.
proc chain_along {source points} {
    set previous $source
    set chain {}
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set steps [expr {int($length / $::cts_trunk_spacing)}]
        for {set step 0} {$step < $steps} {incr step} {
            set fraction [expr {($step + 0.5) / $steps}]
            set index [llength $::trunk_buffers]
            set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_cell "clock_trunk_buffer_$index"]
            [$buffer findITerm A] connect $previous
            set previous [clock_net_named "clock_trunk_$index"]
            [$buffer findITerm X] connect $previous
            place_at $buffer [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]
            lappend ::trunk_buffers $buffer
        }
    }
    return $previous
}

set trunk_buffers {}
set region_roots [dict create]
dict for {region group} [regions_of_loads $clock_net] {
    lassign [centroid [lmap load $group {lrange $load 1 2}]] root_x root_y
    set root [odb::dbInst_create $block $root_cell "clock_root_$region"]
    set root_net [clock_net_named "clock_$region"]
    [$root findITerm X] connect $root_net
    foreach load $group {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $root_net
    }
    place_at $root $root_x $root_y

    if {[string match strip_* $region]} {
        lassign [lrange [split $region _] 1 2] band strip
        set channel_y0 [expr {$band == 0 ? $core_y0 : [lindex $inner_bands [expr {$band - 1}] 1]}]
        set turn_y [expr {($channel_y0 + [lindex $inner_bands $band 0]) / 2.0}]
        set strip_x [expr {([lindex $inner_bands $band 2 $strip 0] + [lindex $inner_bands $band 2 $strip 1]) / 2.0}]
    } else {
        set turn_y $root_y
        set strip_x $root_x
    }
    set path [list [list $pin_x $pin_y] [list $spine_x $pin_y] [list $spine_x $turn_y] \
        [list $strip_x $turn_y] [list $strip_x $root_y] [list $root_x $root_y]]
    [$root findITerm A] connect [chain_along $clock_net $path]
    dict set region_roots $region $root
    puts [format "region %-12s %5d loads, root at %7.1f %7.1f" $region [llength $group] $root_x $root_y]
}

# ============================================================================
# Regional trees
# ============================================================================
# Every region's root net gets a tree of its own, and so does every gated
# net. The gates are balanced afterwards, by where they are tapped.
# The names go to the tree builder as one string, since some hold
# backslashes that a Tcl list would quote.
set tree_nets [lmap root [dict values $region_roots] {[[$root findITerm X] getNet] getName}]
lappend tree_nets [$pclock_net getName]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

repair_clock_inverters
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets

# The tree builder gives a net whose registers stand close together, such
# as the write bus, a root with up to 32 loads. Every clock net above the
# fanout limit is split into groups of nearby loads, each behind a buffer.
proc split_wide_clock_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [lmap pin [loads_of $net] {concat $pin [pin_location $pin]}]
        if {[llength $loads] <= $::cts_cluster_size} continue
        set loads [lsort -real -index 1 [lsort -real -index 2 $loads]]
        set groups [expr {int(ceil([llength $loads] / double($::cts_cluster_size)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        puts "splitting [$net getName]: [llength $loads] loads into $groups groups"
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set name "[$net getName]_split_[expr {$first / $size}]"
            set buffer [odb::dbInst_create $block $::trunk_cell ${name}_buffer]
            set branch [clock_net_named $name]
            foreach load $group {
                set pin [lindex $load 0]
                $pin disconnect
                $pin connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            place_at $buffer {*}[centroid [lmap load $group {lrange $load 1 2}]]
        }
    }
}
split_wide_clock_nets

# The tree's buffers are made legal before the arrivals are measured, since
# the legalizer moves some of them by over 100 um.
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Region balance
# ============================================================================
# The regions' trees differ in depth and their trunks in length. Buffers in
# front of the earlier roots bring every region's mean to the latest one.
# The first round stops short of the target and the second, after the
# buffers are legal, makes up the rest.
foreach round {short full} {
    set means [region_means $region_roots]
    set register_mean [tcl::mathfunc::max {*}[dict values $means]]
    dict for {region root} $region_roots {
        set missing [expr {($register_mean - [dict get $means $region]) / $cts_delay_step}]
        set count [expr {int($round eq "short" ? floor($missing) : round($missing))}]
        if {$count < 1} continue
        delay_region $region $root $count
        puts [format "region %-12s %6.3f ns early, %d delay buffers" $region \
            [expr {$missing * $cts_delay_step}] $count]
    }
    detailed_placement
    estimate_parasitics -placement
}
set register_mean [tcl::mathfunc::max {*}[dict values [region_means $region_roots]]]

# ============================================================================
# Gates and macros tapped early
# ============================================================================
# A gate is tapped from the ungated tree where its arrival, plus the delay
# of its own subtree, comes nearest the register mean. A macro gets a
# buffer of its own, placed at its tap and driving the wire to its clock
# pins, and is tapped to arrive early by the offset. Taps are taken only in
# the region of the gate or the macro's pins, since a wire to another
# region is routed around the macros, and a distant tap is charged as if
# it missed its target. The first pass guesses the delay of the wire and
# buffer, the later ones use the one that they measured.
proc tree_taps {root} {
    set taps [dict create]
    set queue [list $root]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        foreach pin [loads_of [lindex $queue $head]] {
            set inst [$pin getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            lappend queue $next
            lassign [pin_location $output] x y
            dict set taps $next [list $output [llength [loads_of $next]] $x $y [arrival_ns $output] [region_of $x $y]]
        }
    }
    return $taps
}

proc best_tap {target delay x y region} {
    set best ""
    set best_cost 1e9
    dict for {net tap} $::taps {
        lassign $tap output loads tap_x tap_y arrival tap_region
        if {$loads >= $::cts_cluster_size || $tap_region ne $region} continue
        set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set cost [expr {abs($arrival + $delay + $::tap_slope * $length - $target) + $::tap_charge * $length}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

proc hang {pin net} {
    set old [$pin getNet]
    if {$old ne "NULL"} {
        $pin disconnect
        if {[dict exists $::taps $old]} {
            dict set ::taps $old [lreplace [dict get $::taps $old] 1 1 [expr {[lindex [dict get $::taps $old] 1] - 1}]]
        }
    }
    $pin connect $net
    dict set ::taps $net [lreplace [dict get $::taps $net] 1 1 [expr {[lindex [dict get $::taps $net] 1] + 1}]]
}

set taps [tree_taps $clock_net]

# Each entry: the pin that is tapped, the pin whose arrival counts, the
# target, a guess of the delay between them, the place, and a buffer to
# move to the tap. Each pass measures the taps again, since the loads hung
# on them in the pass before slow them down.
proc measure_taps {} {
    dict for {net tap} $::taps {
        dict set ::taps $net [lreplace $tap 4 4 [arrival_ns [lindex $tap 0]]]
    }
}

proc hang_all {entries} {
    foreach pass {guess measured measured} {
        if {$pass eq "measured"} {
            measure_taps
        }
        foreach entry $entries {
            lassign $entry tapped timed target delay x y buffer region
            if {$pass eq "measured"} {
                set tap [dict get $::taps [$tapped getNet]]
                set length [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]
                set delay [expr {[arrival_ns $timed] - [lindex $tap 4] - $::tap_slope * $length}]
            }
            set net [best_tap $target $delay $x $y $region]
            hang $tapped $net
            if {$buffer ne ""} {
                place_at $buffer {*}[lrange [dict get $::taps $net] 2 3]
            }
        }
        estimate_parasitics -placement
    }
}

set gate_entries {}
foreach entry $gates {
    lassign $entry gate region
    set clock_pin [$gate findITerm CLK]
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    set subtree [expr {[mean_arrival $registers] - [arrival_ns $clock_pin]}]
    lappend gate_entries [list $clock_pin $clock_pin [expr {$register_mean - $subtree}] 0.0 \
        {*}[pin_location $clock_pin] "" $region]
}
hang_all $gate_entries

# The macros are timed against the mean of every register, gated ones
# included, as the port budgets are.
set macro_target [expr {[mean_clock_arrival clk slow] - $macro_clock_offset}]
set macro_cell [[ord::get_db] findMaster $macro_clock_buffer]
set macro_entries {}
dict for {inst pins} $macro_clock_pins {
    set name [string map {.u_macro ""} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block $macro_cell ${name}_buffer]
    set net [clock_net_named $name]
    [$buffer findITerm X] connect $net
    foreach pin_name $pins {
        [$inst findITerm $pin_name] connect $net
    }
    set first [$inst findITerm [lindex $pins 0]]
    lassign [centroid [lmap pin_name $pins {pin_location [$inst findITerm $pin_name]}]] x y
    set box [$inst getBBox]
    set outside [expr {$y - [um [$box yMin]] < [um [$box yMax]] - $y ? $y - 2 * $macro_halo : $y + 2 * $macro_halo}]
    lappend macro_entries [list [$buffer findITerm A] $first $macro_target $macro_tap_delay \
        $x $y $buffer [region_of $x $outside]]
}
hang_all $macro_entries
set hung [concat $gate_entries $macro_entries]

puts [format "%-50s %8s %8s" "clock pin" "arrival" "target"]
foreach entry $hung {
    lassign $entry tapped timed target
    puts [format "%-50s %8.3f %8.3f" "[[$timed getInst] getName]/[[$timed getMTerm] getName]" [arrival_ns $timed] $target]
}

detailed_placement
global_connect

# ============================================================================
# Port budgets from the built tree
# ============================================================================
# The SDC counts port delays from the registers' mean arrival once the tree
# is built. scan_en is left free again, so that the chains' shift paths get
# hold repair too.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================
file mkdir $report_dir
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement

foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance input_pin fanout} -digits 3 > $report_dir/5_cts_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance input_pin fanout} -digits 3 > $report_dir/5_cts_hold_$corner.txt
}
report_clock_skew > $report_dir/5_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_limits.txt

set fp [open $report_dir/5_cts.txt w]
foreach corner $corners {
    puts $fp [format "%-26s %10.3f ns" "setup slack $corner" [sta::worst_slack -scene $corner -max]]
    puts $fp [format "%-26s %10.3f ns" "setup TNS $corner" [sta::total_negative_slack -scene $corner -max]]
    puts $fp [format "%-26s %10.3f ns" "hold slack $corner" [sta::worst_slack -scene $corner -min]]
    puts $fp [format "%-26s %10.3f ns" "hold TNS $corner" [sta::total_negative_slack -scene $corner -min]]
}
foreach clock {clk pclk} {
    foreach corner $corners {
        puts $fp [format "%-26s %10.3f ns" "$clock mean arrival $corner" [mean_clock_arrival $clock $corner]]
    }
}
dict for {region root} $region_roots {
    puts $fp [format "%-26s %10.3f ns" "mean $region" [mean_arrival [registers_below [[$root findITerm X] getNet]]]]
}
foreach entry $hung {
    lassign $entry tapped timed
    if {[[[$timed getInst] getMaster] isBlock]} {
        puts $fp [format "%-26s %10.3f ns" "offset [[$timed getInst] getName]" \
            [expr {[mean_clock_arrival clk slow] - [arrival_ns $timed]}]]
    }
}
close $fp
puts [read [open $report_dir/5_cts.txt]]

write_db $build_dir/5_cts.odb
