# ============================================================================
# resize_spare.tcl  Metal ECO database with one spare buffer resized
# ============================================================================
# Deliberate test fault: a metal-only change keeps every cell's master, so
# the sign-off frozen check must refuse this copy, whose spare sg13g2_buf_8
# has become an sg13g2_buf_16.
read_db $::env(FAULT_IN)

set inst [[ord::get_db_block] findInst spare_y02_x06_bigbuf0]
if {$inst eq "NULL"} {
    error "spare_y02_x06_bigbuf0 not found"
}

# The spares are dont_touch, which odb holds against a new master.
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
$inst setDoNotTouch 1

write_db $::env(FAULT_OUT)
