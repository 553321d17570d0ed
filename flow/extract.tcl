# ============================================================================
# extract.tcl : final parasitics for one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

read_db $results/6_final.odb

# The kit ships one set of extraction rules, for nominal wires. The slow and
# fast views take it 12% high and low, as the sign-off corners do.
set scale [dict get {slow 1.12 fast 0.88} $corner]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $results/6_final_$corner.spef
