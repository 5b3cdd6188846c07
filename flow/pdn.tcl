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
# A VDD and VSS pair stands astride the middle of the column, and the
# pattern repeats from there.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1e3}]
set middle  [expr {([$core xMin] + [$core xMax]) / 2e3}]
set first   [expr {$middle - $strap_spacing / 2.0 - $strap_width - $core_x0}]
set offset  [expr {$first - floor($first / $strap_pitch) * $strap_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -spacing $strap_spacing -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# Macro grid
# ============================================================================
# The macros' supply pins stand upright on Metal4, so Metal5 straps cross
# every macro row and carry the supply up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -spacing $macro_strap_spacing \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Write
# ============================================================================
write_db $build_dir/3_pdn.odb
