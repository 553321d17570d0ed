# ============================================================================
# slices.tcl : lane registers and feedback line as bit slices
# ============================================================================

source [file join [file dirname [info script]] queries.tcl]

# Hook scripts run inside a procedure, so the figures that the procedures
# below share are global.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [ord::dbu_to_microns [$site getWidth]]
set ::row_height [ord::dbu_to_microns [$site getHeight]]

# ============================================================================
# Register table
# ============================================================================

# Lane registers by name, with the slice row where each starts, counted
# from the row next to the bank's keep-out. Synthesis names a register that
# drives a port after the port, so the operand register takes either name.
# The running accumulator is accumulator_q, since the kept copy now drives
# the lane's accumulator port. One lane
# synthesizes to about 35,000 um2, most of it the Booth rows and the
# carry-save tree, which take the 24 rows between the operand and the
# product registers at 70% density. The final adder takes the 3 rows before
# the accumulator.
set lane_registers {
    operand(_q)?      0
    product_sum_q     24
    product_carry_q   27
    accumulator_q     33
}

# Feedback line: the five entries of the regressor's decision line, placed
# along the middle of the lane channel under bank B, next to the slicer at
# the channel's east end
set feedback_pattern {\.decision_q\\\[(\d+)\\\]\\\[(\d+)\\\]}

# Lane 2b and 2b+1 work on bank b, the even lane on data bits 15..0 and the
# odd lane on bits 31..16
set lane_banks {0 u_bank_w 1 u_bank_k 2 u_bank_f 3 u_bank_b}

# ============================================================================
# Flops by lane, register and bit
# ============================================================================

set ::slice_sites {}
set lane_flops [dict create]
set feedback_flops [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {[regexp {u_lane_(\d+)\.(\w+)\\\[(\d+)\\\]} $name -> lane register bit]} {
        dict set lane_flops $lane $register $bit $inst
    } elseif {[regexp $feedback_pattern $name -> entry bit]} {
        dict set feedback_flops $entry $bit $inst
    }
}

# ============================================================================
# Placement helpers
# ============================================================================

# Row whose bottom edge is nearest to y and that spans left..right
proc find_row {y left right} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        lassign [box_microns [$row getBBox]] x0 y0 x1 y1
        if {$x0 > $left || $x1 < $right} continue
        if {$best eq "" || abs($y0 - $y) < abs([lindex $best 1] - $y)} {
            set best [list $row $y0]
        }
    }
    if {$best eq ""} { error "no row spans $left to $right near y $y" }
    return $best
}

# Spread the flops of one register in bit order over left..right, starting
# at the row nearest to y and stepping rows in direction (+1 north, -1
# south). The register takes as many rows as its flops need side by side,
# and consecutive bits alternate between them. A bit that synthesis removed
# leaves its place empty, so the bits of related registers stay aligned.
# Every flop is locked, so that later legalization moves the cells around it.
proc place_slice {flops left right y direction} {
    set count [expr {[tcl::mathfunc::max {*}[dict keys $flops]] + 1}]
    set width 0.0
    dict for {bit inst} $flops {
        set width [expr {max($width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
    }
    # Flop centres stay half a flop inside the span, whose right end can be
    # the end of the row, and flops sharing a row keep a site between them
    # after snapping
    set span [expr {$right - $left - $width}]
    set rows [expr {max(1, int(ceil($count * ($width + $::site_width) / $span)))}]
    # The register's rows step from the row nearest to y. A y halfway
    # between two rows, looked up again for each row, could resolve two
    # rows to the same one (overlaps in run fpA's legalization).
    lassign [find_row $y $left $right] - base_y
    dict for {bit inst} $flops {
        lassign [find_row [expr {$base_y + $direction * ($bit % $rows) * $::row_height}] $left $right] row row_y
        set origin [ord::dbu_to_microns [[$row getBBox] xMin]]
        set center [expr {$left + $width / 2 + ($bit + 0.5) * $span / $count}]
        set x [expr {$origin + floor(($center - $width / 2 - $origin) / $::site_width) * $::site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
        $inst setPlacementStatus LOCKED
        odb::dbIntProperty_create $inst slice_x [ord::microns_to_dbu $x]
        odb::dbIntProperty_create $inst slice_y [ord::microns_to_dbu $row_y]
        lappend ::slice_sites [list [$inst getName] $x $row_y]
    }
    return $rows
}

# x of a data pin on a bank, for the read port
proc pin_x {bank bit} {
    set iterm [$bank findITerm "A_DOUT\[$bit\]"]
    lassign [box_microns [$iterm getBBox]] x0 - x1
    return [expr {($x0 + $x1) / 2}]
}

# ============================================================================
# Lane slices
# ============================================================================

set placed 0
foreach {pair bank_name} $lane_banks {
    set bank [find_macro $::bank_master *$bank_name*]
    lassign [macro_box $bank] bank_left bank_bottom bank_right bank_top

    # Pins facing south hang the slices below the bank, pins facing north
    # stand them above it
    if {[$bank getOrient] eq "R0"} {
        set first_y [expr {$bank_bottom - $::macro_halo - $::row_height}]
        set direction -1
    } else {
        set first_y [expr {$bank_top + $::macro_halo}]
        set direction 1
    }

    foreach half {0 1} {
        set lane [expr {2 * $pair + $half}]
        if {![dict exists $lane_flops $lane]} {
            error "no registers found for u_lane_$lane"
        }
        set low [pin_x $bank [expr {16 * $half}]]
        set high [pin_x $bank [expr {16 * $half + 15}]]
        set pitch [expr {($high - $low) / 15.0}]
        set left [expr {$low - $pitch / 2}]
        set right [expr {$high + $pitch / 2}]

        foreach {pattern offset} $lane_registers {
            set names [lsearch -all -inline -regexp [dict keys [dict get $lane_flops $lane]] "^$pattern\$"]
            if {[llength $names] != 1} {
                error "u_lane_$lane has [llength $names] registers named $pattern"
            }
            set register [lindex $names 0]
            set flops [dict get $lane_flops $lane $register]
            set y [expr {$first_y + $direction * $offset * $::row_height}]
            set rows [place_slice $flops $left $right $y $direction]
            incr placed [dict size $flops]
            puts [format "Slice u_lane_%d.%-16s %3d flops in %d rows, x %.1f to %.1f" $lane $register [dict size $flops] $rows $left $right]
        }
    }
}

# ============================================================================
# Feedback line
# ============================================================================

if {[dict size $feedback_flops] == 0} {
    error "no flops of the feedback line match $feedback_pattern"
}
set bank [find_macro $::bank_master *u_bank_b*]
lassign [macro_box $bank] left north_edge right
lassign [macro_box [find_macro $::bank_master *u_bank_w*]] - - - middle_edge
set y [expr {($north_edge + $middle_edge) / 2}]
foreach entry [lsort -integer [dict keys $feedback_flops]] {
    set flops [dict get $feedback_flops $entry]
    set rows [place_slice $flops $left $right $y 1]
    set y [expr {$y + ($rows + 1) * $::row_height}]
    incr placed [dict size $flops]
    puts [format "Slice feedback entry %d: %d flops in %d rows" $entry [dict size $flops] $rows]
}

puts "Sliced flops: $placed"

# ============================================================================
# Scripted sites
# ============================================================================

# The routed layout is checked against this list, one flop a line with the
# origin of its scripted site in um
set sites [open [file join $::env(RESULTS_DIR) slice_sites.txt] w]
puts $sites "# instance x y"
foreach site $::slice_sites {
    puts $sites [format "%s %.3f %.3f" {*}$site]
}
close $sites
