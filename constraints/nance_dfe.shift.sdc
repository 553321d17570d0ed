# ============================================================================
# nance_dfe.shift.sdc : scan shift mode constraints
# ============================================================================

if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_HOME)/sdc.tcl
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every scan flop takes its scan input, clock gates are open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: dfe_reset_sync passes the raw resets, so no chain ends in a synchronizer
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Drivers and loads
# ============================================================================

# Port groups
set core_inputs      [get_ports {clk rst_n}]
set sample_inputs    [get_ports {smp_valid smp_data[*] smp_carrier[*] smp_slot[*] smp_first smp_last}]
set sample_output    [get_ports smp_ready]
set decision_input   [get_ports dec_ready]
set decision_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last}]
set apb_clock_inputs [get_ports {pclk presetn}]
set apb_inputs       [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs      [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_inputs      [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs     [get_ports {scan_out[*]}]

# Chains 0 to 6 run on clk, chain 7 on pclk
set core_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_chain_input    [get_ports {scan_in[7]}]
set apb_chain_output   [get_ports {scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $sample_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $decision_input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_clock_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs

set_load 0.010 $sample_output
set_load 0.020 $decision_outputs
set_load 0.010 $apb_outputs
set_load 0.010 $scan_outputs

# ============================================================================
# Core clock interfaces
# ============================================================================

set core_clock [at_mean_arrival clk]

# Scan chains 0 to 6, a quarter of the shift period each way
set_input_delay  {*}$core_clock -max 10.0 $core_chain_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_chain_inputs
set_output_delay {*}$core_clock -max 10.0 $core_chain_outputs
set_output_delay {*}$core_clock -min 0.0  $core_chain_outputs

# Samples and decisions keep their functional budgets
set_input_delay  {*}$core_clock -max 3.0  $sample_inputs
set_input_delay  {*}$core_clock -min 0.0  $sample_inputs
set_output_delay {*}$core_clock -max 3.0  $sample_output
set_output_delay {*}$core_clock -min 0.0  $sample_output
set_input_delay  {*}$core_clock -max 3.75 $decision_input
set_input_delay  {*}$core_clock -min 0.0  $decision_input
set_output_delay {*}$core_clock -max 3.75 $decision_outputs
set_output_delay {*}$core_clock -min 0.0  $decision_outputs

# ============================================================================
# APB clock interfaces
# ============================================================================

set apb_clock [at_mean_arrival pclk]

# Scan chain 7
set_input_delay  {*}$apb_clock -max 10.0 $apb_chain_input
set_input_delay  {*}$apb_clock -min 0.0  $apb_chain_input
set_output_delay {*}$apb_clock -max 10.0 $apb_chain_output
set_output_delay {*}$apb_clock -min 0.0  $apb_chain_output

# APB port keeps its functional budget
set_input_delay  {*}$apb_clock -max 12.5 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 12.5 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# ============================================================================
# Resets
# ============================================================================

# In shift the raw resets pass dfe_reset_sync and reach every register of
# their domain. The tester holds them inactive while it shifts, so only their
# reach is bounded, by the same figures as in functional mode, and removal is
# not timed.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# No chain crosses between the clocks, which stay asynchronous at the tester.
# Functional crossings keep the bound of one core period, and hold does not
# apply between asynchronous clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
