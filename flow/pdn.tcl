# ============================================================================
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source [file join [file dirname [info script]] queries.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block pins on TopMetal1 and nothing on TopMetal2.
# Metal5 straps sit midway between two rails, so the rail vias to TopMetal1
# never pass through a Metal5 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.60 -pitch 75.60 -offset 1.89
# The Metal1 rails reach TopMetal1 only through the via stacks where the
# straps cross them, so the strap pitch sets the length of rail that each
# stack feeds. At 75.60 um the drop along the rails was 40 mV (3.7%) on the
# placed block of run full1 with default activity, and at 37.80 um 10 mV.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 18.90
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid. The supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4,
# and VDD! covers only the lower third of each column, so Metal5 stripes
# cross every macro at 20 um to reach both parts.
define_pdn_grid -name sram -macro -cells [list $::bank_master $::buffer_master] \
    -voltage_domains CORE -halo $::macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
