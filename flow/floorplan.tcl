# ============================================================================
# floorplan.tcl  Outline, macro rows, halos and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/views.tcl
source $flow_dir/units.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
apply_cell_settings
set block [ord::get_db_block]

# ============================================================================
# Netlist preparation
# ============================================================================
# The sizer rebuilds what the placement needs, so ABC's buffers are not
# counted in the area that sets the outline.
remove_buffers

# Scan flops go in before the power grid, because scan_replace crashes on
# this kit once the grid is built. First stages of synchronizers stay plain.
set keep_plain [get_cells -hierarchical $scan_exclude]
set_dont_touch $keep_plain
scan_replace
unset_dont_touch $keep_plain

set scan_enable [$block findNet $scan_enable_port]
set scan_flops 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    $pin connect $scan_enable
    incr scan_flops
}
puts "scan flops: $scan_flops, kept plain: [llength $keep_plain]"

# One tie cell for each load, so that the area below counts them
repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

# ============================================================================
# Outline from the measured area
# ============================================================================
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

set units [cells_by_unit $block]
set cell_area  0.0
set hist_area  0.0
set main_area  0.0
dict for {unit entry} $units {
    lassign $entry count area
    if {$unit eq "macros"} {
        set macro_area $area
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[matches_any $hist_units $unit]} {
        set hist_area [expr {$hist_area + $area}]
    } elseif {$unit ni $column_units} {
        set main_area [expr {$main_area + $area}]
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# A 3:2 die with the core inset by the margin, which the rows and sites round
# up: (1.5 H - 2 mx)(H - 2 my) = cells / utilization + macros. The core
# height is rounded up to whole rows, so the utilization stays just under
# its target.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_w [expr {[$found getWidth] / 1e3}]
        set row_h  [expr {[$found getHeight] / 1e3}]
    }
}
set mx [expr {ceil($core_margin / $site_w) * $site_w}]
set my [expr {ceil($core_margin / $row_h) * $row_h}]
set core_target [expr {$macro_area + $cell_area / $target_util}]
set b [expr {3.0 * $my + 2.0 * $mx}]
set c [expr {4.0 * $mx * $my - $core_target}]
set die_h [expr {($b + sqrt($b * $b - 6.0 * $c)) / 3.0}]
set rows [expr {int(ceil(($die_h - 2.0 * $my) / $row_h))}]
while 1 {
    set die_h [expr {$rows * $row_h + 2.0 * $my}]
    set die_w [expr {$aspect * $die_h}]
    set sites [expr {int(($die_w - 2.0 * $mx) / $site_w)}]
    if {$sites * $site_w * $rows * $row_h >= $core_target} break
    incr rows
}
puts [format "derived die %.2f x %.2f um" $die_w $die_h]

# Frozen outline
if {[info exists frozen_die_h]} {
    set rows  [expr {int(round(($frozen_die_h - 2.0 * $my) / $row_h))}]
    set die_h [expr {$rows * $row_h + 2.0 * $my}]
    set die_w [expr {$aspect * $die_h}]
    set sites [expr {int(($die_w - 2.0 * $mx) / $site_w)}]
    puts [format "frozen die %.2f x %.2f um" $die_w $die_h]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $mx $my [expr {$mx + $sites * $site_w}] [expr {$my + $rows * $row_h}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1e3}]
set core_y0 [expr {[$core yMin] / 1e3}]
set core_x1 [expr {[$core xMax] / 1e3}]
set core_y1 [expr {[$core yMax] / 1e3}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

# Tracks on the cells' own grid, counted from the first row
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] origin_x origin_y
set row_pitch [expr {[[$row getSite] getHeight] / 1e3}]
set offset_x [expr {fmod($origin_x / 1e3, $track_pitch_x)}]
set offset_y [expr {fmod($origin_y / 1e3, $track_pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $offset_x -x_pitch $track_pitch_x \
        -y_offset $offset_y -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ============================================================================
# Macro rows
# ============================================================================
proc macro_of {wrapper} {
    foreach inst $::macros {
        if {[string match "$wrapper.*" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro inside $wrapper"
}

lassign [size_of [macro_of u_hist_ram0]]  hist_w  hist_h
lassign [size_of [macro_of u_delay_ram0]] delay_w delay_h
lassign [size_of [macro_of u_line_ram]]   line_w  line_h
lassign [size_of [macro_of u_noise_ram]]  noise_w noise_h

set column_x0 [expr {($core_x0 + $core_x1 - $column_width) / 2.0}]
set column_x1 [expr {$column_x0 + $column_width}]
set west_edge [expr {$column_x0 - $macro_halo}]
set east_edge [expr {$column_x1 + $macro_halo}]

set widest_row [expr {2 * $delay_w + $column_width + 2 * $macro_halo}]
if {$core_w < $widest_row} {
    error "core width [format %.2f $core_w] um is below row 3's [format %.2f $widest_row] um: re-plan the rows"
}

# The two channels share the height that the rows leave, in proportion to
# the area of the units they hold. Beside the channels, each side also owns
# the free area at the outer ends of its macro rows, and the main side the
# strip of row 4 between and beside u_line_ram and u_noise_ram.
set free_h [expr {$core_h - 2 * $hist_h - $delay_h - $noise_h - $row_gap - 4 * $macro_halo}]
set hist_side  [expr {($core_w - 2 * $hist_w  - $column_width) / 2.0 - 2 * $macro_halo}]
set delay_side [expr {($core_w - 2 * $delay_w - $column_width) / 2.0 - 2 * $macro_halo}]
set south_band [expr {$noise_h + $macro_halo}]
set hist_beside [expr {4 * max(0.0, $hist_side) * $hist_h}]
set main_beside [expr {2 * max(0.0, $delay_side) * $delay_h + $core_w * $south_band \
    - ($line_w + 2 * $macro_halo) * ($line_h + $macro_halo) - ($noise_w + $macro_halo) * $south_band}]
set ratio [expr {$hist_area / $main_area}]
set hist_channel_h [expr {($ratio * ($free_h * $core_w + $main_beside) - $hist_beside) / ($core_w * (1.0 + $ratio))}]
set main_channel_h [expr {$free_h - $hist_channel_h}]
if {[info exists frozen_hist_channel]} {
    set hist_channel_h $frozen_hist_channel
    set main_channel_h $frozen_main_channel
}

proc on_rows {y} {
    return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_pitch + 1e-6) * $::row_pitch}]
}

set row_y(4) $core_y0
set row_y(3) [on_rows [expr {$core_y0 + $south_band + $main_channel_h + $macro_halo}]]
set row_y(2) [expr {$row_y(3) + $delay_h + $row_gap}]
set row_y(1) [on_rows [expr {$core_y1 - $hist_h}]]

foreach {row wrappers orient} $macro_rows {
    lassign $wrappers west east
    set west_inst [macro_of $west]
    set east_inst [macro_of $east]
    set west_x [expr {$core_x0 + [snap [expr {$west_edge - [lindex [size_of $west_inst] 0] - $core_x0}] $track_pitch_x]}]
    set east_x [expr {$core_x0 + [snap [expr {$east_edge - $core_x0}] $track_pitch_x]}]
    # The noise model stands against the east side of the core, which leaves
    # the stretch between it and u_line_ram to the south pins.
    if {$east eq "u_noise_ram"} {
        set east_x [expr {$core_x0 + floor(($core_w - $noise_w) / $track_pitch_x) * $track_pitch_x}]
    }
    place_macro -macro_name [$west_inst getName] -location [list $west_x $row_y($row)] -orientation $orient -exact
    place_macro -macro_name [$east_inst getName] -location [list $east_x $row_y($row)] -orientation $orient -exact
}

foreach inst $macros {
    $inst setPlacementStatus LOCKED
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# ============================================================================
# Pins by interface
# ============================================================================
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc bus_names {prefix width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$prefix\[$bit\]"
    }
    return $names
}

set line_inst  [macro_of u_line_ram]
set noise_inst [macro_of u_noise_ram]
set delay_inst [macro_of u_delay_ram0]
set main_y0 [expr {[[$line_inst getBBox] yMax] / 1e3 + $macro_halo}]
set main_y1 [expr {[[$delay_inst getBBox] yMin] / 1e3 - $macro_halo}]
set event_y0 [expr {[[$noise_inst getBBox] yMax] / 1e3 + $macro_halo}]
set field_x0 [expr {[[$line_inst getBBox] xMax] / 1e3 + $macro_halo}]
set field_x1 [expr {[[$noise_inst getBBox] xMin] / 1e3 - $macro_halo}]

# Pixels west and events east, both at the height of the main channel
set pixel_pins [port_names {pix_*}]
set event_pins [port_names {evt_*}]
set_io_pin_constraint -pin_names $pixel_pins -region left:[format %.2f-%.2f $main_y0 $main_y1]
set_io_pin_constraint -pin_names $event_pins -region right:[format %.2f-%.2f $event_y0 $main_y1]

# Die-memory write bus straight up the column, bit for bit
set bus_in  [concat dmw_in_valid  [bus_names dmw_in_data 128]]
set bus_out [concat dmw_out_valid [bus_names dmw_out_data 128]]
set column [format %.2f-%.2f $column_x0 $column_x1]
set_io_pin_constraint -pin_names $bus_in  -region bottom:$column
set_io_pin_constraint -pin_names $bus_out -region top:$column
set_io_pin_constraint -group -order -pin_names $bus_in
set_io_pin_constraint -group -order -pin_names $bus_out

# Clocks and resets beside the column, then APB, then scan
set clock_pins [list clk rst_n pclk presetn]
set apb_pins   [port_names {apb_*}]
set scan_pins  [port_names {scan_*}]
set clock_x1 [expr {$column_x1 + 20.0}]
set apb_x1   [expr {$clock_x1 + 160.0}]
set_io_pin_constraint -pin_names $clock_pins -region bottom:[format %.2f-%.2f $column_x1 $clock_x1]
set_io_pin_constraint -pin_names $apb_pins   -region bottom:[format %.2f-%.2f $clock_x1 $apb_x1]
set_io_pin_constraint -pin_names $scan_pins  -region bottom:[format %.2f-%.2f $apb_x1 $field_x1]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
    -min_distance 1 -min_distance_in_tracks

# The north half of the write bus takes the same tracks as the south half
foreach in_term [$block getBTerms] {
    if {![string match dmw_in_* [$in_term getName]]} continue
    set box [lindex [[lindex [$in_term getBPins] 0] getBoxes] 0]
    place_pin -pin_name [string map {dmw_in_ dmw_out_} [$in_term getName]] \
        -layer [[$box getTechLayer] getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2e3}] $die_h] \
        -pin_size [list [expr {[$box getDX] / 1e3}] [expr {[$box getDY] / 1e3}]] \
        -force_to_die_boundary
}

# ============================================================================
# Report and write
# ============================================================================
set util [expr {$cell_area / ($core_w * $core_h - $macro_area)}]

file mkdir $report_dir
set fp [open $report_dir/2_floorplan.txt w]
puts $fp [format "%-26s %10.2f x %.2f um" die $die_w $die_h]
puts $fp [format "%-26s %10.2f x %.2f um" core $core_w $core_h]
puts $fp [format "%-26s %10.0f um2" "macro area" $macro_area]
puts $fp [format "%-26s %10.0f um2" "cell area" $cell_area]
puts $fp [format "%-26s %10.1f %%" utilization [expr {100 * $util}]]
puts $fp [format "%-26s %10d" "scan flops" $scan_flops]
puts $fp [format "%-26s %10.2f um" "histogram channel" $hist_channel_h]
puts $fp [format "%-26s %10.2f um" "main channel" $main_channel_h]
puts $fp ""
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros] {
    set box [$inst getBBox]
    puts $fp [format "%-26s %10.2f %10.2f  %s" [$inst getName] \
        [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [$inst getOrient]]
}
puts $fp ""
puts $fp [format "%-26s %10s %12s" unit cells "area um2"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count area
    puts $fp [format "%-26s %10d %12.0f" $unit $count $area]
}
close $fp
puts [read [open $report_dir/2_floorplan.txt]]

write_db $build_dir/2_floorplan.odb
