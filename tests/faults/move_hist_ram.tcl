# ============================================================================
# move_hist_ram.tcl  Final database with u_hist_ram1 moved one site
# ============================================================================
# Deliberate test fault: the final revision must keep the base's macro
# placement, so the macro match check must refuse this copy.
read_db $::env(FAULT_IN)

set macro [[ord::get_db_block] findInst u_hist_ram1.u_macro]
if {$macro eq "NULL"} {
    error "u_hist_ram1.u_macro not found"
}
lassign [$macro getOrigin] x y
$macro setPlacementStatus PLACED
$macro setOrigin [expr {$x + 480}] $y
$macro setPlacementStatus FIRM

write_db $::env(FAULT_OUT)
