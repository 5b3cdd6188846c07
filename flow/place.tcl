# ============================================================================
# place.tcl  Global placement, scan chains, repair, detailed placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/views.tcl

read_db $build_dir/3_1_spares.odb
apply_cell_settings
read_sdc $sdc_func
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global placement
# ============================================================================
# The target density is the padded cells' share of the rows left after the
# halos, plus a margin for the buffers that repair adds.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set padded_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set width [expr {[$master getWidth] / 1e3 + 2 * $place_padding * $track_pitch_x}]
    set padded_area [expr {$padded_area + $width * [$master getHeight] / 1e3}]
}
set density [expr {min(1.0, $padded_area / $row_area + $density_margin)}]
puts [format "placement density %.3f" $density]

# ============================================================================
# Write bus stages
# ============================================================================
# The bus's south stage takes its inputs at the south pins and its north
# stage drives the north pins. Global placement weighs the 1,200 um wire
# between the stages against the short wires to the pins, and can put a
# whole stage at the wrong edge. Each stage is therefore stacked in the
# column beside its own edge before global placement, in the order of its
# pins, and held there through global placement. Detailed placement may
# then move them by a few sites for the padding. The step is taken where
# stack_write_bus is set (settings.tcl).
proc stage_registers {port_pattern side} {
    set registers {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {![string match $port_pattern [$term getName]]} continue
        set box [$term getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach pin [[$term getNet] getITerms] {
            set inst [$pin getInst]
            if {[[$inst getMaster] isSequential] && ($side eq "south") == [$pin isInputSignal]} {
                lappend registers [list $inst $pin_x]
            }
        }
    }
    return [lsort -integer -index 1 $registers]
}

proc stack_at_edge {registers side} {
    set x0 [lindex $registers 0 1]
    set x1 [lindex $registers end 1]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            lappend rows $row
        }
    }
    set rows [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
    }}} $rows]
    if {$side eq "north"} {
        set rows [lreverse $rows]
    }
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_index 0
    set x $x1
    foreach item $registers {
        set inst [lindex $item 0]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x1} {
            set row [lindex $rows $row_index]
            incr row_index
            lassign [$row getOrigin] row_x row_y
            set x [expr {$row_x + int(ceil(($x0 - $row_x) / double($site_width))) * $site_width}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
    puts "write bus $side stage: [llength $registers] registers in $row_index rows"
}

set stacked {}
if {$stack_write_bus} {
    foreach {ports side} {dmw_in_* south dmw_out_* north} {
        set registers [stage_registers $ports $side]
        if {[llength $registers] == 0} {
            error "write bus $side stage: no registers on $ports"
        }
        stack_at_edge $registers $side
        lappend stacked {*}[lmap item $registers {lindex $item 0}]
    }
}

global_placement -density $density -timing_driven -routability_driven \
    -pad_left $place_padding -pad_right $place_padding
foreach inst $stacked {
    $inst setPlacementStatus PLACED
}
write_db $build_dir/4_1_global.odb

# ============================================================================
# Scan chains
# ============================================================================
# Seven chains on clk and one on pclk, stitched by location in a script of
# their own, which also sets chain_lengths for the report below.
source $flow_dir/scan_stitch.tcl

# ============================================================================
# Scan enable tree
# ============================================================================
# The repair below skips nets under case analysis and strings scan_en's
# 7,000 loads into one long chain. A tree is built here instead: the loads
# are split in halves across their wider spread until no more remain than
# the level's fanout, each group gets a buffer at its centre, and so on up
# to the port. The fanout and the buffer of each level, from the registers
# up, are scan_tree_fanout and scan_tree_buffers (settings.tcl).
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

proc level_setting {values level} {
    return [lindex $values [expr {min($level, [llength $values] - 1)}]]
}

proc build_fanout_tree {net masters limits} {
    set block [ord::get_db_block]
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lassign [$pin getAvgXY] found x y
            lappend loads [list $pin $x $y]
        }
    }
    set count 0
    set level 0
    while {[llength $loads] > [level_setting $limits $level]} {
        set limit [level_setting $limits $level]
        set master [[ord::get_db] findMaster [level_setting $masters $level]]
        incr level
        set next {}
        foreach group [split_groups $loads $limit] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
            set name "[$net getName]_tree_[incr count]"
            set buffer [odb::dbInst_create $block $master $name]
            # The branch net takes its own name, because a netlist in which
            # an instance and a net share one name stops Verilator.
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach item $group {
                set pin [lindex $item 0]
                $pin disconnect
                $pin connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set loads $next
    }
    return $count
}

set tree_buffers [build_fanout_tree [$block findNet $scan_enable_port] \
    $scan_tree_buffers $scan_tree_fanout]
puts "scan enable tree: $tree_buffers buffers"

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

# ============================================================================
# Detailed placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ============================================================================
# Reports
# ============================================================================
file mkdir $report_dir
estimate_parasitics -placement

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance input_pin fanout} -digits 3 > $report_dir/4_place_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance input_pin fanout} -digits 3 > $report_dir/4_place_hold_$corner.txt
}

set fp [open $report_dir/4_place.txt w]
puts $fp [format "%-26s %10d" cells $cells]
puts $fp [format "%-26s %10.0f um2" "cell area" $cell_area]
puts $fp [format "%-26s %10.1f %%" "placed utilization" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $fp [format "%-26s %s" "scan chain lengths" $chain_lengths]
foreach corner $corners {
    puts $fp [format "%-26s %10.3f ns" "setup slack $corner" [sta::worst_slack -scene $corner -max]]
    puts $fp [format "%-26s %10.3f ns" "setup TNS $corner" [sta::total_negative_slack -scene $corner -max]]
    puts $fp [format "%-26s %10.3f ns" "hold slack $corner" [sta::worst_slack -scene $corner -min]]
}
close $fp
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_limits.txt
check_setup -verbose > $report_dir/4_place_check_setup.txt

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def
