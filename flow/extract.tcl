# ============================================================================
# extract.tcl  Parasitics of the routed wires by corner
# ============================================================================

# Parasitics of the routed wires, one SPEF a corner. The estimates'
# set_layer_rc has overwritten the cut resistances in the database, and
# extraction takes them from there, so the technology LEF's values go back
# first. The rules are nominal, so each corner gets a copy with the
# capacitance spread of the kit's other rule sets.
proc extract_corners {prefix} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::via_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $prefix.spef

    set nominal [read [open $prefix.spef]]
    foreach corner $::corners {
        set fp [open ${prefix}_$corner.spef w]
        puts -nonewline $fp [string map [list "*C_UNIT 1 PF" "*C_UNIT $::capacitance_scale($corner) PF"] $nominal]
        close $fp
    }
}
