# ============================================================================
# setup.tcl : netlist preparation ahead of the floorplan
# ============================================================================

# ABC leaves a buffer on nearly every net. They go before the core is sized,
# so that the utilization counts logic only, and repair_design buffers again
# where the placed wires need it.
remove_buffers
