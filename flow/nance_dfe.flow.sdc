# ============================================================================
# nance_dfe.flow.sdc : implementation constraints for both modes
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/nance_dfe.func.sdc

# The flow leaves scan enable and scan mode free, so that shift paths get hold
# repair and the reset bypass is buffered along with the functional paths.
# Sign-off holds each mode by its own case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set_input_delay {*}[at_mean_arrival clk] -max 3.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_en scan_mode}]

# The APB chain and the APB reset bypass take the scan ports at pclk, so
# each port is timed against each clock's own registers and never from one
# clock into the other.
set_input_delay {*}[at_mean_arrival pclk] -max 3.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_false_path -from [get_clocks clk]  -through [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk]

# Scan enable settles within a shift cycle of 40 ns, which the shift-mode
# sign-off times at its own clock. Scan mode is set before a test and held
# through it. Both get five core cycles (37.5 ns) for setup, with hold kept
# at the launch edge, so that their trees are buffered for the test without
# being sized as 7.5 ns paths.
set_multicycle_path 5 -setup -from [get_ports {scan_en scan_mode}]
set_multicycle_path 4 -hold  -from [get_ports {scan_en scan_mode}]
