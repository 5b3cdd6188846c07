# ============================================================================
# check_macro_match.tcl  Final revision's macros against the base's
# ============================================================================

proc macros_of {db_file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $db_file
    set block [[$db getChip] getBlock]
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getOrigin] x y
        dict set macros [$inst getName] [list [[$inst getMaster] getName] $x $y \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $macros
}

set base  [macros_of $::env(BASE_DB)]
set final [macros_of $::env(FINAL_DB)]

# Every macro of either revision, with its cell, origin in DBU and orientation
set failures 0
foreach name [lsort -unique [concat [dict keys $base] [dict keys $final]]] {
    if {![dict exists $base $name] || ![dict exists $final $name]} {
        puts "MISMATCH $name: present in only one revision"
        incr failures
        continue
    }
    lassign [dict get $base $name] base_cell base_x base_y base_orient
    lassign [dict get $final $name] final_cell final_x final_y final_orient final_status
    if {$base_cell ne $final_cell || $base_x != $final_x || $base_y != $final_y
            || $base_orient ne $final_orient} {
        puts "MISMATCH $name: base $base_cell ($base_x, $base_y) $base_orient,\
            final $final_cell ($final_x, $final_y) $final_orient"
        incr failures
        continue
    }
    if {$final_status ne "FIRM" && $final_status ne "LOCKED"} {
        puts "MISMATCH $name: final revision's macro is $final_status, not fixed"
        incr failures
        continue
    }
    puts [format "match    %-24s %-32s %9d %9d %s" $name $final_cell $final_x $final_y $final_orient]
}

if {[dict size $final] == 0} {
    puts "MISMATCH no macro in $::env(FINAL_DB)"
    incr failures
}
if {$failures} {
    puts "MACRO MATCH FAIL: $failures of [dict size $base] macros differ"
    exit 1
}
puts "MACRO MATCH PASS: [dict size $final] macros equal the base's"
