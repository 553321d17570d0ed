# ============================================================================
# clock.tcl : tree balance and constraints after the tree, then repair
# ============================================================================

source [file join [file dirname [info script]] balance.tcl]

# Port budgets count from the built tree, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup is repaired over every failing endpoint, with a margin for the
# global-route estimate, which reads worse than the tree's. The pass count
# bounds the run where the RTL misses the period. Hold is repaired in full
# at both corners.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair buffers come without supply connections
global_connect

detailed_placement
check_placement -verbose
