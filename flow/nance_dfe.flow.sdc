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
