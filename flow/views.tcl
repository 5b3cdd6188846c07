# ============================================================================
# views.tcl  Liberty by corner, cell limits and wire RC
# ============================================================================

set_thread_count $threads
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib [sram_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

proc apply_cell_settings {} {
    set_dont_use $::dont_use_cells
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $::via_r {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -resistance [lindex $::signal_rc 0] -capacitance [lindex $::signal_rc 1]
    set_wire_rc -clock  -resistance [lindex $::clock_rc 0]  -capacitance [lindex $::clock_rc 1]
}
