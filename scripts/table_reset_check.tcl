# ============================================================================
# table_reset_check.tcl  No rst_n clear arc reaches the noise table
# ============================================================================
# Usage: CHECK_NETLIST=NETLIST.v sta -no_splash -exit scripts/table_reset_check.tcl
#
# rst_n keeps the noise table, so no register whose asynchronous clear follows
# rst_n may drive an input of u_noise_ram. The check enables the timing arcs
# of clear and preset pins and looks for any path from the rst_n port to the
# macro's inputs. Clock and data-out pins are left out.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set netlist $::env(CHECK_NETLIST)
if {![file exists $netlist]} {
    puts "table_reset_check: $netlist not found"
    exit 1
}

read_liberty $cell_lib(slow)
foreach lib [sram_libs slow] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set macro [get_cells -hierarchical *u_noise_ram*u_macro]
if {[llength $macro] != 1} {
    puts "table_reset_check: u_noise_ram macro not found"
    exit 1
}

# Inputs that can change the array
set watched {}
foreach pattern {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM*} {
    foreach pin [get_pins -of_objects $macro -filter "name =~ $pattern"] {
        lappend watched $pin
    }
}
if {[llength $watched] < 44} {
    puts "table_reset_check: only [llength $watched] macro inputs found"
    exit 1
}

# Functional mode, with both test controls low as its SDC holds them
foreach port {scan_mode scan_en} {
    if {[llength [get_ports -quiet $port]] != 1} {
        puts "table_reset_check: no port $port"
        exit 1
    }
    set_case_analysis 0 [get_ports $port]
}

create_clock -name clk -period 8.333 [get_ports clk]
set_input_delay 0 -clock clk [get_ports rst_n]
set sta_preset_clear_arcs_enabled 1

set reached 0
foreach pin $watched {
    set paths [find_timing_paths -from [get_ports rst_n] -to $pin -unconstrained]
    if {[llength $paths] > 0} {
        incr reached
        puts "reached: [get_full_name $pin]"
    }
}

# The kit's flops must give the clear arc, or the check proves nothing.
set probe [find_timing_paths -from [get_ports rst_n] -unconstrained -group_path_count 1]
if {[llength $probe] == 0} {
    puts "table_reset_check: no path from rst_n at all, clear arcs not followed"
    exit 1
}

if {$reached > 0} {
    puts "TABLE RESET CHECK FAIL: $reached of [llength $watched] u_noise_ram inputs follow rst_n"
    exit 1
}
puts "TABLE RESET CHECK PASS: none of [llength $watched] u_noise_ram inputs follows rst_n"
