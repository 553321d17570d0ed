# ============================================================================
# clock.tcl : constraints after the tree, then repair
# ============================================================================

# Port budgets count from the built tree, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
