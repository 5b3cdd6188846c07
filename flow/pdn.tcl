# ============================================================================
# pdn.tcl  Cell rails, TopMetal1 supply straps, macro grid
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/views.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# ============================================================================
# Supply nets
# ============================================================================
# The macros' array supply is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# TopMetal1 straps run north-south over the whole block, macros included, and
# are its supply pins. TopMetal2 is left to the chip.
# A VDD and VSS pair stands in the middle of the column, and the pattern
# repeats from there to both sides.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1e3}]
set middle  [expr {([$core xMin] + [$core xMax]) / 2e3}]
set first   [expr {$middle - $strap_width - $strap_spacing / 2.0 - $core_x0}]
set offset  [expr {$first - floor($first / $strap_pitch) * $strap_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -spacing $strap_spacing -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# Macro grids
# ============================================================================
# The macros' supply pins stand upright on Metal4, VDD! in one band of the
# macro's height and VDDARRAY! in the other, so Metal5 straps cross every
# macro row and carry the supply up to TopMetal1. Each macro gets its own
# grid, whose first VDD strap is placed so that both bands get a whole one.
proc band_of {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [expr {[$box yMin] / 1e3}] [expr {[$box yMax] / 1e3}]]
}

proc power_strap_offset {inst} {
    set bands [list [band_of $inst VDD!] [band_of $inst VDDARRAY!]]
    set bottom [expr {[[$inst getBBox] yMin] / 1e3}]
    set half [expr {$::macro_strap_width / 2.0}]
    for {set center [expr {$bottom + $half}]} {$center < $bottom + $::macro_strap_pitch + $half} \
            {set center [expr {$center + 0.1}]} {
        set covered 0
        foreach band $bands {
            lassign $band low high
            for {set strap $center} {$strap + $half <= $high} {set strap [expr {$strap + $::macro_strap_pitch}]} {
                if {$strap - $half >= $low} {
                    incr covered
                    break
                }
            }
        }
        if {$covered == [llength $bands]} {
            return [expr {$center - $bottom}]
        }
    }
    error "no Metal5 strap pattern reaches both supply bands of [$inst getName]"
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    define_pdn_grid -name $name -macro -instances "^[string map {. \\.} $name]\$" \
        -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid $name -layer Metal5 -width $macro_strap_width \
        -pitch $macro_strap_pitch -spacing $macro_strap_spacing \
        -offset [power_strap_offset $inst] -starts_with POWER
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

# ============================================================================
# Write
# ============================================================================
write_db $build_dir/3_pdn.odb
