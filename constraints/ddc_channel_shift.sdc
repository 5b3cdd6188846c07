# ============================================================================
# ddc_channel_shift.sdc  Scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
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
# Shift holds both test controls high: every flop takes SCD, every clock
# gate is open and both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive for the whole shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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
# clk: scan chains 0 to 6 and its functional ports
# ============================================================================
# The tester drives and samples every port in shift, and a quarter of the
# shift period on each side is left to it.
set clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            pix_* evt_tready dmw_in_*}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            evt_tvalid evt_tdata[*] evt_tlast dmw_out_*}]
set_input_delay  {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay  {*}$clk_edge -min 0.0  $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0  $clk_outputs

# ============================================================================
# pclk: scan chain 7 and APB
# ============================================================================
set pclk_inputs  [get_ports {scan_in[7] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set pclk_outputs [get_ports {scan_out[7] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_edge -max 10.0 $pclk_inputs
set_input_delay  {*}$pclk_edge -min 0.0  $pclk_inputs
set_output_delay {*}$pclk_edge -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0.0  $pclk_outputs

# ============================================================================
# Crossings between clk and pclk
# ============================================================================
# The D paths between the domains are still timed in shift. Their trees are
# balanced apart, so the crossings keep their functional bound.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
