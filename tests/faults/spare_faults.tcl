# ============================================================================
# spare_faults.tcl  Final database with one spare moved, lost or rewired
# ============================================================================
# Deliberate test faults for the spare check, one kind per copy: FAULT_KIND
# moved shifts one spare by a site, missing deletes one, and rewired moves
# one spare input from its tie to a live net of the design.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# The spare and its tie nets are dont_touch, which odb enforces on edits.
proc spare_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "$name not found"
    }
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            [$pin getNet] setDoNotTouch 0
        }
    }
    return $inst
}

switch $::env(FAULT_KIND) {
    moved {
        set inst [spare_named spare_y01_x03_nand0]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 480}] $y
        $inst setPlacementStatus LOCKED
    }
    missing {
        odb::dbInst_destroy [spare_named spare_y07_x05_xor0]
    }
    rewired {
        set pin [[spare_named spare_y02_x06_mux0] findITerm S]
        $pin disconnect
        $pin connect [[$block findBTerm pix_valid] getNet]
    }
    default {
        error "unknown FAULT_KIND $::env(FAULT_KIND)"
    }
}

write_db $::env(FAULT_OUT)
