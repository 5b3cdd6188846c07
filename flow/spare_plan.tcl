# ============================================================================
# spare_plan.tcl  Spare islands on the core grid
# ============================================================================
# Shared by spares.tcl, which inserts the islands, and by the spare check,
# which recomputes them from the same floorplan and compares.

# ============================================================================
# Grid lines
# ============================================================================
# Bands are the stretches of height between the macro rows (halos included)
# and the macro rows themselves, whose ends beside the macros and the write
# bus column also hold logic.
proc spare_bands {block} {
    set core [$block getCoreArea]
    set y0 [expr {[$core yMin] / 1e3}]
    set y1 [expr {[$core yMax] / 1e3}]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blocked [list [expr {max($y0, [$box yMin] / 1e3 - $::macro_halo)}] \
                              [expr {min($y1, [$box yMax] / 1e3 + $::macro_halo)}]]
    }
    set merged {}
    foreach span [lsort -real -index 0 $blocked] {
        if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    set bands {}
    set bottom $y0
    foreach span $merged {
        lassign $span low high
        if {$low > $bottom} {
            lappend bands [list $bottom $low]
        }
        lappend bands [list [expr {max($bottom, $low)}] $high]
        set bottom $high
    }
    if {$bottom < $y1} {
        lappend bands [list $bottom $y1]
    }
    return $bands
}

# Each line as {y low high}, with the share of its band that it serves
proc spare_lines {block} {
    set lines {}
    foreach band [spare_bands $block] {
        lassign $band low high
        set count [expr {max(1, round(($high - $low) / $::spare_pitch))}]
        set share [expr {($high - $low) / $count}]
        for {set index 0} {$index < $count} {incr index} {
            set bottom [expr {$low + $index * $share}]
            lappend lines [list [expr {$bottom + $share / 2}] $bottom [expr {$bottom + $share}]]
        }
    }
    return $lines
}

proc spare_columns {block} {
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / 1e3}]
    set x1 [expr {[$core xMax] / 1e3}]
    set middle [expr {($x0 + $x1) / 2.0}]
    set first [expr {$middle - floor(($middle - $x0) / $::spare_pitch) * $::spare_pitch}]
    set columns {}
    for {set x $first} {$x < $x1} {set x [expr {$x + $::spare_pitch}]} {
        lappend columns $x
    }
    return $columns
}

# ============================================================================
# Island contents
# ============================================================================
# Cells of one island as {suffix master}, ties last
proc spare_island_cells {tie_count} {
    set cells {}
    foreach {kind master count} $::spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind$index $master]
        }
    }
    for {set index 0} {$index < $tie_count} {incr index} {
        lappend cells [list tie$index [lindex $::spare_tie 0]]
    }
    lappend cells [list tiehigh0 [lindex $::spare_tie_high 0]]
    return $cells
}

# Input pins that a tie cell drives: every signal input, the clock aside
proc spare_tied_pins {master_name} {
    set pins {}
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] eq "CLK"} continue
        lappend pins [$mterm getName]
    }
    return [lsort $pins]
}

proc spare_tie_count {} {
    set inputs 0
    foreach {kind master count} $::spare_kinds {
        incr inputs [expr {$count * [llength [spare_tied_pins $master]]}]
    }
    return [expr {int(ceil($inputs / double($::spare_tie_fanout)))}]
}

# ============================================================================
# Island sites
# ============================================================================
proc spare_rows_at {block y} {
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y * 1e3 >= [$box yMin] && $y * 1e3 < [$box yMax]} {
            lappend found $row
        }
    }
    return $found
}

proc spare_row_above {block row step} {
    set box [$row getBBox]
    set y [expr {([$box yMin] + $step * [$box dy] + [$box dy] / 2) / 1e3}]
    return [spare_rows_at $block $y]
}

# The row of the line's share of its band nearest to y that is free at x,
# or nothing where the macros fill that share there
proc spare_free_y {block x y low high} {
    set nearest ""
    set distance 1e9
    foreach row [$block getRows] {
        set box [$row getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2e3}]
        if {$middle < $low || $middle > $high} continue
        if {$x * 1e3 < [$box xMin] || $x * 1e3 > [$box xMax]} continue
        if {abs($middle - $y) < $distance} {
            set nearest $middle
            set distance [expr {abs($middle - $y)}]
        }
    }
    return $nearest
}

# An island's box in database units, and whether it comes within 10 um of
# an island placed before
proc spare_overlaps {placed boxes} {
    set box {}
    foreach cell $placed {
        lassign $cell instance master x y
        set size [[ord::get_db] findMaster $master]
        set cell_box [list $x $y [expr {$x + [$size getWidth]}] [expr {$y + [$size getHeight]}]]
        if {![llength $box]} {
            set box $cell_box
        }
        set box [list [expr {min([lindex $box 0], [lindex $cell_box 0])}] [expr {min([lindex $box 1], [lindex $cell_box 1])}] \
                      [expr {max([lindex $box 2], [lindex $cell_box 2])}] [expr {max([lindex $box 3], [lindex $cell_box 3])}]]
    }
    set clearance 10000
    foreach other $boxes {
        if {[lindex $box 0] < [lindex $other 2] + $clearance && [lindex $box 2] + $clearance > [lindex $other 0] &&
            [lindex $box 1] < [lindex $other 3] + $clearance && [lindex $box 3] + $clearance > [lindex $other 1]} {
            return [list 1 $box]
        }
    }
    return [list 0 $box]
}

proc spare_segment {rows x} {
    foreach row $rows {
        set box [$row getBBox]
        if {$x * 1e3 >= [$box xMin] && $x * 1e3 <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

# Cells packed into spare_rows rows, the widest first into the row with the
# least width so far. Returns one list of {suffix master} for each row.
proc spare_pack {cells} {
    set widths [lrepeat $::spare_rows 0]
    set rows [lrepeat $::spare_rows {}]
    set sized [lmap cell $cells {
        list {*}$cell [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    }]
    foreach cell [lsort -integer -decreasing -index 2 $sized] {
        set least 0
        for {set index 1} {$index < $::spare_rows} {incr index} {
            if {[lindex $widths $index] < [lindex $widths $least]} {
                set least $index
            }
        }
        lset widths $least [expr {[lindex $widths $least] + [lindex $cell 2]}]
        lset rows $least [concat [lindex $rows $least] [list $cell]]
    }
    return [list $rows $widths]
}

# One island at the grid point, or nothing where the rows there cannot
# hold it. The island takes the row under the point and the rows above
# it, or the rows below where those above are cut by a macro halo.
proc spare_island_at {block name x y cells} {
    lassign [spare_pack $cells] packed widths
    set width [tcl::mathfunc::max {*}$widths]
    set first [spare_segment [spare_rows_at $block $y] $x]
    if {$first eq ""} {
        return {}
    }
    foreach direction {1 -1} {
        set rows [list $first]
        for {set step 1} {$step < $::spare_rows} {incr step} {
            set row [spare_segment [spare_row_above $block $first [expr {$direction * $step}]] $x]
            if {$row eq ""} break
            lappend rows $row
        }
        if {[llength $rows] < $::spare_rows} continue

        set low  [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMin}]]
        set high [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMax}]]
        if {$high - $low < $width} continue
        set site [[$first getSite] getWidth]
        set origin [lindex [$first getOrigin] 0]
        set left [expr {round($x * 1e3) - $width / 2}]
        set left [expr {max($low, min($high - $width, $left))}]
        set left [expr {$origin + int(ceil(($left - $origin) / double($site))) * $site}]
        if {$left + $width > $high} continue

        set placed {}
        set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
        foreach row $rows row_cells $packed {
            set cell_x $left
            foreach cell $row_cells {
                lassign $cell suffix master cell_width
                lappend placed [list ${name}_$suffix $master $cell_x [[$row getBBox] yMin] [$row getOrient]]
                set cell_x [expr {$cell_x + $cell_width}]
            }
        }
        return $placed
    }
    return {}
}

# ============================================================================
# Plan
# ============================================================================
# Every island as {name cells ties}: cells as {instance master x y orient}
# in database units, ties as {tie {instance pin ...}}.
proc spare_islands {block} {
    set tie_count [spare_tie_count]
    set cells [spare_island_cells $tie_count]
    set columns [spare_columns $block]
    set islands {}
    set boxes {}
    set line_index 0
    foreach line [spare_lines $block] {
        lassign $line y low high

        # A stretch of row that no grid column crosses gets one island at
        # its middle, so that the strips beside the macros get theirs too.
        # A grid point over a macro's halo moves along y to the nearest
        # free row of its line's share of the band.
        set points {}
        foreach row [spare_rows_at $block $y] {
            set left  [expr {[[$row getBBox] xMin] / 1e3}]
            set right [expr {[[$row getBBox] xMax] / 1e3}]
            if {![llength [lmap x $columns {expr {$x >= $left && $x <= $right ? $x : [continue]}}]]} {
                lappend points [list [expr {($left + $right) / 2.0}] $y]
            }
        }
        foreach x $columns {
            set free_y [spare_free_y $block $x $y $low $high]
            if {$free_y ne ""} {
                lappend points [list $x $free_y]
            }
        }

        set island_index 0
        foreach point [lsort -real -index 0 $points] {
            lassign $point x point_y
            set name [format "spare_y%02d_x%02d" $line_index $island_index]
            set placed [spare_island_at $block $name $x $point_y $cells]
            if {![llength $placed]} continue
            lassign [spare_overlaps $placed $boxes] overlaps box
            if {$overlaps} continue
            lappend boxes $box
            incr island_index

            set pins {}
            foreach cell $placed {
                lassign $cell instance master
                if {[string match *_tie* $instance]} continue
                foreach pin [spare_tied_pins $master] {
                    lappend pins $instance $pin
                }
            }
            set ties {}
            for {set index 0} {$index < $tie_count} {incr index} {
                set first [expr {2 * $index * $::spare_tie_fanout}]
                set last  [expr {$first + 2 * $::spare_tie_fanout - 1}]
                lappend ties [list ${name}_tie$index [lrange $pins $first $last]]
            }
            lappend islands [list $name $placed $ties]
        }
        incr line_index
    }
    return $islands
}
