# ============================================================================
# ddc_channel_func.sdc  Functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk  -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================
# Functional mode holds both test controls low: the scan flops take D, the
# clock gates follow their enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and limits
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# ============================================================================
# clk: pixels
# ============================================================================
set pixel_inputs [get_ports pix_*]
set_input_delay {*}$clk_edge -max 3.3 $pixel_inputs
set_input_delay {*}$clk_edge -min 0.0 $pixel_inputs

# ============================================================================
# clk: events
# ============================================================================
set event_inputs  [get_ports evt_tready]
set event_outputs [get_ports {evt_tvalid evt_tdata[*] evt_tlast}]
set_input_delay  {*}$clk_edge -max 4.2 $event_inputs
set_input_delay  {*}$clk_edge -min 0.0 $event_inputs
set_output_delay {*}$clk_edge -max 4.2 $event_outputs
set_output_delay {*}$clk_edge -min 0.0 $event_outputs

# ============================================================================
# clk: die-memory write bus
# ============================================================================
set bus_inputs  [get_ports dmw_in_*]
set bus_outputs [get_ports dmw_out_*]
set_input_delay  {*}$clk_edge -max 4.6 $bus_inputs
set_input_delay  {*}$clk_edge -min 0.0 $bus_inputs
set_output_delay {*}$clk_edge -max 4.6 $bus_outputs
set_output_delay {*}$clk_edge -min 0.0 $bus_outputs

# ============================================================================
# pclk: APB
# ============================================================================
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_edge -max 9.0 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max 9.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# ============================================================================
# Resets
# ============================================================================
# Both resets are asserted asynchronously and reach only the first stages of
# their synchronizers in this mode. They are bounded like the crossings.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================
# Every crossing goes through a two-flop synchronizer or is a bundle held
# stable under a synchronized request or acknowledge. One period of the
# faster clock bounds them, so a bundle settles before its strobe is seen.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ============================================================================
# clk and pclk: scan ports
# ============================================================================
# The chains are only shifted in shift mode, but their end paths still exist
# here. They get the write bus budget, the widest of clk.
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_scan_inputs  [get_ports scan_in[7]]
set pclk_scan_outputs [get_ports scan_out[7]]
set_input_delay  {*}$clk_edge  -max 4.6 $clk_scan_inputs
set_input_delay  {*}$clk_edge  -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge  -max 4.6 $clk_scan_outputs
set_output_delay {*}$clk_edge  -min 0.0 $clk_scan_outputs
set_input_delay  {*}$pclk_edge -max 4.6 $pclk_scan_inputs
set_input_delay  {*}$pclk_edge -min 0.0 $pclk_scan_inputs
set_output_delay {*}$pclk_edge -max 4.6 $pclk_scan_outputs
set_output_delay {*}$pclk_edge -min 0.0 $pclk_scan_outputs
