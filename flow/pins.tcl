# ============================================================================
# pins.tcl : pin edges by interface
# ============================================================================

source [file join [file dirname [info script]] queries.tcl]

lassign [core_box] core_left core_bottom core_right core_top
lassign [macro_box [find_macro $::bank_master *u_bank_f*]] north_left north_bottom
lassign [macro_box [find_macro $::bank_master *u_bank_k*]] - middle_bottom - middle_top
lassign [macro_box [find_macro $::buffer_master *u_buf0*]] south_left - - south_top

# The clock generator sits at the southwest corner, so clk and rst_n enter
# within 30 um of it and the scan ports follow them east along the south edge.
set corner [expr {$core_left + 30.0}]

# Samples: west edge, across the south channel
set_io_pin_constraint -region left:$south_top-$middle_bottom \
    -pin_names {smp_valid smp_ready smp_data[*] smp_carrier[*] smp_slot[*] smp_first smp_last}

# Decisions: east edge, at the east end of the lane channel
set_io_pin_constraint -region right:$middle_top-$north_bottom \
    -pin_names {dec_valid dec_ready dec_data[*] dec_first dec_last}

# APB: north edge, over the west strip
set_io_pin_constraint -region top:$core_left-[expr {$north_left - $::macro_halo}] \
    -pin_names {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}

# Core clock and reset: southwest corner
set_io_pin_constraint -region bottom:$core_left-$corner -pin_names {clk rst_n}

# Scan: south edge, west of the burst buffers
set_io_pin_constraint -region bottom:$corner-[expr {$south_left - $::macro_halo}] \
    -pin_names {scan_en scan_mode scan_in[*] scan_out[*]}
