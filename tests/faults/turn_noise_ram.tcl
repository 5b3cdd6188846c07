# ============================================================================
# turn_noise_ram.tcl  Placed database with u_noise_ram turned to R0
# ============================================================================
# Deliberate test fault: the plan faces the noise RAM's pins north (MX), so
# the project's floorplan check must refuse this copy.
read_db $::env(FAULT_IN)

set macro [[ord::get_db_block] findInst u_noise_ram.u_macro]
if {$macro eq "NULL"} {
    error "u_noise_ram.u_macro not found"
}
$macro setPlacementStatus PLACED
$macro setOrient R0

write_db $::env(FAULT_OUT)
