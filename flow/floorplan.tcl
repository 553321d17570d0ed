# ============================================================================
# floorplan.tcl : SRAM rows, flush east, pins facing the logic
# ============================================================================

source [file join [file dirname [info script]] queries.tcl]

lassign [core_box] core_left core_bottom core_right core_top
set core_height [expr {$core_top - $core_bottom}]

set bank_f  [find_macro $::bank_master *u_bank_f*]
set bank_b  [find_macro $::bank_master *u_bank_b*]
set bank_k  [find_macro $::bank_master *u_bank_k*]
set bank_w  [find_macro $::bank_master *u_bank_w*]
set buffer0 [find_macro $::buffer_master *u_buf0*]
set buffer1 [find_macro $::buffer_master *u_buf1*]

set bank_width    [ord::dbu_to_microns [[$bank_f getMaster] getWidth]]
set bank_height   [ord::dbu_to_microns [[$bank_f getMaster] getHeight]]
set buffer_width  [ord::dbu_to_microns [[$buffer0 getMaster] getWidth]]

# Neighbours in a row stand 40 um apart, which leaves the K-W gap as a
# vertical channel between the lane channel and the south channel.
set gap 40.0
set bank_west   [expr {$core_right - 2 * $bank_width - $gap}]
set bank_east   [expr {$core_right - $bank_width}]
set buffer_west [expr {$core_right - 2 * $buffer_width - $gap}]
set buffer_east [expr {$core_right - $buffer_width}]

# The lane channel takes 68% of the core height, which leaves the south
# channel about 93 um of rows for the sample input and the burst buffer
# control. At 52% the placer filled the south channel with the regressor,
# the slicer and parts of lanes 0 and 1, 689 nets then crossed the middle
# row east of its west end, and global routing did not converge (run fp6).
# At 68% 79 nets cross it and global routing ends with no overflow. The
# middle row snaps to the row grid, which keeps it on the manufacturing
# grid too.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set lane_channel [expr {0.68 * $core_height}]
set north_y  [expr {$core_top - $bank_height}]
set middle_y [expr {$north_y - $lane_channel - $bank_height}]
set middle_y [expr {$core_bottom + round(($middle_y - $core_bottom) / $row_height) * $row_height}]

# North row: F and B, pins facing south into the lane channel
place_macro -macro_name [$bank_f getName] -location [list $bank_west $north_y] -orientation R0 -exact
place_macro -macro_name [$bank_b getName] -location [list $bank_east $north_y] -orientation R0 -exact

# Middle row: K under F, W under B, pins facing north into the lane channel
place_macro -macro_name [$bank_k getName] -location [list $bank_west $middle_y] -orientation MX -exact
place_macro -macro_name [$bank_w getName] -location [list $bank_east $middle_y] -orientation MX -exact

# South row: the burst buffers, pins facing north into the south channel
place_macro -macro_name [$buffer0 getName] -location [list $buffer_west $core_bottom] -orientation MX -exact
place_macro -macro_name [$buffer1 getName] -location [list $buffer_east $core_bottom] -orientation MX -exact

foreach inst [list $bank_f $bank_b $bank_k $bank_w $buffer0 $buffer1] {
    $inst setPlacementStatus FIRM
}
