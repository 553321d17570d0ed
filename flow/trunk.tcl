# ============================================================================
# trunk.tcl : core clock trunk and taps ahead of the tree
# ============================================================================

source [file join [file dirname [info script]] queries.tcl]

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
lassign [macro_box [find_macro $::bank_master *u_bank_k*]] - - - middle_top
lassign [macro_box [find_macro $::bank_master *u_bank_f*]] - north_bottom

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Clock nets are routed on Metal4 and Metal5 only, so the tree is built
# against those layers rather than the platform's clock wire figure, which
# has about four times their resistance.
set_wire_rc -clock -layers {Metal4 Metal5}

# ============================================================================
# Regions
# ============================================================================

# The middle SRAM row blocks Metal4, the vertical clock layer, between the
# west strip and the east core edge, so no tap feeds sinks on both sides of
# it. The sinks fall into three regions: the south channel below the middle
# row, the west strip beside the middle and north rows, and the lane
# channel between those rows.
lassign [macro_box [find_macro $::bank_master *u_bank_k*]] strip_right middle_bottom
lassign [macro_box [find_macro $::buffer_master *u_buf0*]] - - - south_top

proc sink_region {x y middle_bottom strip_right} {
    if {$y < $middle_bottom} { return south }
    if {$x < $strip_right} { return west }
    return lane
}

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [box_microns [[lindex [$clock_port getBPins] 0] getBBox]] pin_left - pin_right
set trunk_x   [expr {max(($pin_left + $pin_right) / 2, $core_left + 5.0)}]
set south_y   [expr {($south_top + $middle_bottom) / 2}]
set channel_y [expr {($middle_top + $north_bottom) / 2}]
set strip_x   [expr {($core_left + $strip_right) / 2}]

# ============================================================================
# Helpers
# ============================================================================

# Buffer of the trunk at x y, snapped to the site grid and a row, driving a
# new clock net
proc add_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set row [lindex [$block getRows] 0]
    lassign [box_microns [$row getBBox]] row_x row_y
    set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
    set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
    set x [expr {$row_x + round(($x - $row_x) / $site_width) * $site_width}]
    set y [expr {$row_y + round(($y - $row_y) / $row_height) * $row_height}]

    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells [list $inst $x $y]
    return $net
}
set ::trunk_cells {}

# ============================================================================
# Sinks of the clock port
# ============================================================================

set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
if {[llength $sinks] == 0} { error "clock port clk drives no sink" }

# Clock pin of a sink in um
proc pin_microns {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ============================================================================
# Clock gates across the middle row
# ============================================================================

# A gate whose registers lie both south of the middle row and in the lane
# channel north of it would get one tree that crosses the row, and the tree
# step moves the gate to its registers' centroid, which can fall in the
# row's shadow. Such a gate is cloned: the copy takes the same enable and
# test inputs and the registers north of the row, and each copy hangs on
# a tap of its own side.
proc gate_sides {gate middle_bottom strip_right} {
    set sides [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_microns $iterm] x y
        dict lappend sides [sink_region $x $y $middle_bottom $strip_right] $iterm
    }
    return $sides
}

# Copy of a gate with the same enable and test inputs, driving the given
# registers from its registers' centroid, which is kept out of the halos of
# the middle and north rows where it lies in the lane channel
proc clone_gate {gate registers suffix clock_net bounds} {
    lassign $bounds strip_right low high
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]$suffix]
    foreach pin [$gate getITerms] {
        set name [[$pin getMTerm] getName]
        if {![$pin isInputSignal] || $name eq "CLK" || [$pin getNet] eq "NULL"} continue
        [$copy findITerm $name] connect [$pin getNet]
    }
    [$copy findITerm CLK] connect $clock_net
    set gated [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]$suffix]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $registers {
        lassign [pin_microns $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $sink disconnect
        $sink connect $gated
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    if {$x >= $strip_right} {
        set y [expr {min(max($y, $low), $high)}]
    }
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    return $copy
}
set gate_bounds [list $strip_right [expr {$middle_top + $::macro_halo + $row_height}] \
    [expr {$north_bottom - $::macro_halo - 2 * $row_height}]]

set split_sinks {}
foreach iterm $sinks {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL"} continue
    set sides [gate_sides $gate $middle_bottom $strip_right]
    if {![dict exists $sides south] || ![dict exists $sides lane]} continue
    set north [dict get $sides lane]
    if {[dict exists $sides west]} { lappend north {*}[dict get $sides west] }
    set copy [clone_gate $gate $north _north $clock_net $gate_bounds]
    lappend split_sinks [$copy findITerm CLK]
    puts [format "Clock gate %s split: %d registers south of the middle row, %d north" \
        [$gate getName] [llength [dict get $sides south]] [llength $north]]
}
lappend sinks {*}$split_sinks

# ============================================================================
# Large clock gates
# ============================================================================

# The balance target is the latest tree before balancing. On clean16's
# placement that was the regressor's FTF gate, 512 registers over 585 x
# 355 um of the lane channel with four tree levels below the gate, at
# 2.356 ns (estimated, no derate), about 0.07 ns after lane 7's product
# tree. The slicer's 176 registers got three levels. So a gate with more
# registers than gate_register_limit is cloned, and the copy takes the half
# of its registers beyond their median along the longer side of their box.
set gate_register_limit 256

set split_sinks {}
foreach iterm $sinks {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL"} continue
    set registers {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [pin_microns $sink] x y
        lappend registers [list $sink $x $y]
    }
    if {[llength $registers] <= $gate_register_limit} continue
    set xs [lmap register $registers { lindex $register 1 }]
    set ys [lmap register $registers { lindex $register 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width >= $height} {
        set sorted [lsort -real -index 1 $registers]
        set suffix _east
    } else {
        set sorted [lsort -real -index 2 $registers]
        set suffix _north
    }
    set half [expr {[llength $sorted] / 2}]
    set far [lmap register [lrange $sorted $half end] { lindex $register 0 }]
    set copy [clone_gate $gate $far $suffix $clock_net $gate_bounds]
    lappend split_sinks [$copy findITerm CLK]
    puts [format "Clock gate %s split: %d registers over %.0f x %.0f um, %d to %s" \
        [$gate getName] [llength $registers] $width $height [llength $far] [$copy getName]]
}
lappend sinks {*}$split_sinks

# ============================================================================
# Trunk and spines
# ============================================================================

# A buf_16 stage costs about 145 ps at slow with its wire on Metal4 and
# Metal5, so stages run up to about 900 um. The trunk climbs the west side
# from the clock pin, with one spine east along the south channel and one
# along the centre of the lane channel. The lane channel is the farthest
# region, so its spine starts at the trunk's top with no extra stage. The
# clock port drives the first trunk buffer itself: a buffer at the pin
# would only add a stage before the same wire.
set south_root [add_buffer clock_trunk_1 $trunk_x $south_y $clock_net]
set lane_root [add_buffer clock_trunk_2 $trunk_x $channel_y $south_root]

set width [expr {$core_right - $core_left}]
set lane_width [expr {$core_right - $strip_right}]
set channel_quarter [expr {($north_bottom - $middle_top) / 4}]

# Taps by region, each with its site: three along the south channel, two in
# the west strip and eight in the lane channel, one for each half of the
# channel under each quarter of its length
set tap_sites [dict create]
foreach k {0 1 2} {
    dict set tap_sites south_$k [list [expr {$core_left + $width * (2 * $k + 1) / 6}] $south_y]
}
dict set tap_sites west_0 [list $strip_x [expr {$middle_bottom + ($channel_y - $middle_bottom) / 2}]]
dict set tap_sites west_1 [list $strip_x [expr {$channel_y + ($core_top - $channel_y) / 2}]]
foreach k {0 1 2 3} {
    set x [expr {$strip_right + $lane_width * (2 * $k + 1) / 8}]
    dict set tap_sites lane_${k}_south [list $x [expr {$middle_top + $channel_quarter}]]
    dict set tap_sites lane_${k}_north [list $x [expr {$north_bottom - $channel_quarter}]]
}

# Spine buffers between the taps of a pair of quarters or thirds
set south_spine [add_buffer clock_south_0 [lindex [dict get $tap_sites south_0] 0] $south_y $south_root]
set south_east_x [expr {([lindex [dict get $tap_sites south_1] 0] + [lindex [dict get $tap_sites south_2] 0]) / 2}]
set south_middle [add_buffer clock_south_middle \
    [expr {([lindex [dict get $tap_sites south_0] 0] + $south_east_x) / 2}] $south_y $south_spine]
set south_east [add_buffer clock_south_1 $south_east_x $south_y $south_middle]
set lane_west [add_buffer clock_lane_0 \
    [expr {$strip_right + $lane_width / 4}] $channel_y $lane_root]
set lane_east [add_buffer clock_lane_1 \
    [expr {$strip_right + $lane_width * 3 / 4}] $channel_y $lane_west]

# The lane spine leads to the latest trees, and on clean16's routed tree its
# two stages took 0.80 ns where placement estimates gave 0.56 ns: the first
# drove 2,008 um of routed wire to the second stage and four taps, and its
# input net took the west taps too. Those earlier taps get a buffer of their
# own beside the spine stage instead, whose delay their balance stages
# absorb, and each spine stage drives little more than the next.
set west_feed [add_buffer clock_west $trunk_x $channel_y $lane_root]
set lane_west_feed [add_buffer clock_lane_near \
    [expr {$strip_right + $lane_width / 4}] $channel_y $lane_west]

set feeds [dict create \
    south_0 $south_spine south_1 $south_east south_2 $south_east \
    west_0 $west_feed west_1 $west_feed \
    lane_0_south $lane_west_feed lane_0_north $lane_west_feed \
    lane_1_south $lane_west_feed lane_1_north $lane_west_feed \
    lane_2_south $lane_east lane_2_north $lane_east lane_3_south $lane_east lane_3_north $lane_east]

set taps [dict create]
dict for {tap site} $tap_sites {
    lassign $site x y
    dict set taps $tap [add_buffer clock_tap_$tap $x $y [dict get $feeds $tap]]
}

# ============================================================================
# Sinks to taps
# ============================================================================

# Each sink takes the nearest tap of its own region, judged at its clock
# pin, because an SRAM's pins face the channel beside it. A clock gate is
# judged at its registers' centroid, where the tree step moves it, and
# takes the region that holds most of its registers.
set counts [dict create]
foreach iterm $sinks {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL"} {
        lassign [pin_microns $iterm] x y
        set region [sink_region $x $y $middle_bottom $strip_right]
    } else {
        set sides [gate_sides $gate $middle_bottom $strip_right]
        set region ""
        set sum_x 0.0
        set sum_y 0.0
        set total 0
        dict for {side side_sinks} $sides {
            if {$region eq "" || [llength $side_sinks] > [llength [dict get $sides $region]]} {
                set region $side
            }
            foreach sink $side_sinks {
                lassign [pin_microns $sink] sx sy
                set sum_x [expr {$sum_x + $sx}]
                set sum_y [expr {$sum_y + $sy}]
                incr total
            }
        }
        if {$total == 0} { error "clock gate [$gate getName] drives no register" }
        set x [expr {$sum_x / $total}]
        set y [expr {$sum_y / $total}]
    }
    set best ""
    dict for {tap site} $tap_sites {
        if {![string match ${region}_* $tap]} continue
        set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect [dict get $taps $best]
    dict incr counts $best
}
dict for {tap count} $counts {
    puts [format "Clock tap %-13s %5d sinks" $tap $count]
}

# The trunk cells are legalized now and then fixed, so that later
# legalization leaves them where the tree was built from
detailed_placement
foreach cell $::trunk_cells {
    lassign $cell inst x y
    lassign [$inst getLocation] px py
    set moved [expr {abs([ord::dbu_to_microns $px] - $x) + abs([ord::dbu_to_microns $py] - $y)}]
    if {$moved > 20.0} {
        puts [format "Warning: trunk cell %s moved %.1f um in legalization" [$inst getName] $moved]
    }
    $inst setPlacementStatus FIRM
}
puts [format "Clock trunk: %d cells, spines at y %.1f and %.1f" \
    [llength $::trunk_cells] $south_y $channel_y]

# ============================================================================
# Tree below the taps
# ============================================================================

# The tree is built only below the taps and on the APB clock, so the trunk
# stays as placed. A net behind a clock gate gets a tree only when it is
# listed as well, so the gated nets are followed down from each root.
set roots [dict values $taps]
lappend roots [[$block findBTerm pclk] getNet]
set tree_nets {}
while {[llength $roots] > 0} {
    set roots [lassign $roots net]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || [$gate findITerm GCLK] eq "NULL"} continue
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend roots $gated }
    }
}
puts "Clock nets below the taps: [llength $tree_nets]"

# The kit's fanout limit of 8 binds the leaves, and the flags that CTS_ARGS
# replaces are repeated here.
set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -distance_between_buffers 200 \
    -repair_clock_nets \
    -clk_nets [join $tree_nets]]
