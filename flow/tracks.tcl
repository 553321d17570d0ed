# ============================================================================
# tracks.tcl : routing tracks on the cell grid
# ============================================================================

# The platform's tracks miss the cells' pins, so Metal1 to Metal5 get one
# grid of 0.48 um by 0.42 um, anchored at the core origin.
set core [[ord::get_db_block] getCoreArea]
set x_offset [expr {fmod([ord::dbu_to_microns [$core xMin]], 0.48)}]
set y_offset [expr {fmod([ord::dbu_to_microns [$core yMin]], 0.42)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
