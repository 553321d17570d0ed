# ============================================================================
# rows.tcl : rows cut around the SRAMs
# ============================================================================

source [file join [file dirname [info script]] queries.tcl]

# The halo keeps cells clear of the SRAM pin edges, where every signal pin
# escapes on Metal2. The 40 um gaps inside a macro row then keep 20 um of
# row, too narrow to hold a strap of each net, so rows under 30 um go and
# the gaps stay routing channels.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo -row_min_width 30.0
