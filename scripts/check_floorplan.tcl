# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set utilization_target 52.0
set utilization_band   1.0
set aspect_target      1.5
set halo               10.0
set corner_reach       30.0

set failures 0

proc result {name ok detail} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc outline {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.01}]
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

# Cells and macros over the core, as initialize_floorplan counts them. The
# tie cells that repair_tie_fanout adds afterwards are reported apart.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set block [[$floorplan getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set area 0.0
set tie_area 0.0
set clock_gates_before 0
set floorplan_gates [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match sg13g2_tie* [$master getName]]} {
        set tie_area [expr {$tie_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        incr clock_gates_before
        dict set floorplan_gates [$inst getName] 1
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.2f%% at floorplan, target %.0f +- %.0f, tie cells %.2f%% more" \
        $utilization $utilization_target $utilization_band [expr {100.0 * $tie_area / $core_area}]]
odb::dbDatabase_destroy $floorplan

# ============================================================================
# Outline
# ============================================================================

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
lassign [outline [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [outline [$block getDieArea]] die_left die_bottom die_right die_top
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
result aspect [expr {abs($aspect - $aspect_target) < 0.01}] \
    [format "core %.2f x %.2f um, width to height %.3f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]

# ============================================================================
# Macros
# ============================================================================

# Role, master, instance pattern and orientation of each SRAM
set plan {
    bank_f  RM_IHPSG13_2P_256x32_c2_bm_bist *u_bank_f* R0
    bank_b  RM_IHPSG13_2P_256x32_c2_bm_bist *u_bank_b* R0
    bank_k  RM_IHPSG13_2P_256x32_c2_bm_bist *u_bank_k* MX
    bank_w  RM_IHPSG13_2P_256x32_c2_bm_bist *u_bank_w* MX
    buffer0 RM_IHPSG13_1P_256x64_c2_bm_bist *u_buf0*   MX
    buffer1 RM_IHPSG13_1P_256x64_c2_bm_bist *u_buf1*   MX
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"

foreach {role master pattern orientation} $plan {
    set found [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        result $role 0 "[llength $found] instances of $master match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set box($role) [outline [$inst getBBox]]
    result ${role}_orient [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is [$inst getOrient], planned $orientation"
    result ${role}_status [expr {[$inst getPlacementStatus] eq "FIRM"}] [$inst getPlacementStatus]
}

# Rows: north flush north, every row flush east, south flush south
if {[array size box] == 6} {
    lassign $box(bank_f) f_left f_bottom f_right f_top
    lassign $box(bank_b) b_left b_bottom b_right b_top
    lassign $box(bank_k) k_left k_bottom k_right k_top
    lassign $box(bank_w) w_left w_bottom w_right w_top
    lassign $box(buffer0) s0_left s0_bottom s0_right s0_top
    lassign $box(buffer1) s1_left s1_bottom s1_right s1_top
    result north_row [expr {[near $f_top $core_top] && [near $b_top $core_top] && [near $b_right $core_right] && $f_right < $b_left}] \
        "F top $f_top, B top $b_top right $b_right, core top $core_top right $core_right"
    result middle_row [expr {[near $w_right $core_right] && [near $k_left $f_left] && $k_top < $f_bottom && [near $k_bottom $w_bottom]}] \
        [format "K at %.2f %.2f, W right %.2f, lane channel %.1f um" $k_left $k_bottom $w_right [expr {$f_bottom - $k_top}]]
    result south_row [expr {[near $s0_bottom $core_bottom] && [near $s1_bottom $core_bottom] && [near $s1_right $core_right] && $s0_top < $k_bottom}] \
        [format "buffers at y %.2f, east edge %.2f, south channel %.1f um" $s0_bottom $s1_right [expr {$k_bottom - $s0_top}]]
}

# ============================================================================
# Keep-outs
# ============================================================================

# No cell and no row within the halo of a macro
set intruders {}
set rows_inside 0
foreach macro $macros {
    lassign [outline [$macro getBBox]] left bottom right top
    set keep [list [expr {$left - $halo + 0.01}] [expr {$bottom - $halo + 0.01}] [expr {$right + $halo - 0.01}] [expr {$top + $halo - 0.01}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [outline [$inst getBBox]] x0 y0 x1 y1
        if {$x1 > [lindex $keep 0] && $x0 < [lindex $keep 2] && $y1 > [lindex $keep 1] && $y0 < [lindex $keep 3]} {
            lappend intruders [$inst getName]
        }
    }
    foreach row [$block getRows] {
        lassign [outline [$row getBBox]] x0 y0 x1 y1
        if {$x1 > [lindex $keep 0] && $x0 < [lindex $keep 2] && $y1 > [lindex $keep 1] && $y0 < [lindex $keep 3]} {
            incr rows_inside
        }
    }
}
result keep_out [expr {[llength $intruders] == 0 && $rows_inside == 0}] \
    "[llength $intruders] cells and $rows_inside rows within $halo um of a macro [lrange $intruders 0 4]"

# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm} {
    global die_left die_bottom die_right die_top
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { return unplaced }
        lassign [outline [$bpin getBBox]] x0 y0 x1 y1
        if {[near $x0 $die_left]} { return [list left [expr {($y0 + $y1) / 2}]] }
        if {[near $x1 $die_right]} { return [list right [expr {($y0 + $y1) / 2}]] }
        if {[near $y0 $die_bottom]} { return [list bottom [expr {($x0 + $x1) / 2}]] }
        if {[near $y1 $die_top]} { return [list top [expr {($x0 + $x1) / 2}]] }
    }
    return inside
}

# Interface, port patterns, edge, and the span along that edge
if {[array size box] == 6} {
    set edges [list \
        samples   {smp_*}                   left   [list $s0_top $k_bottom] \
        decisions {dec_*}                   right  [list $k_top $f_bottom] \
        apb       {apb_* pclk presetn}      top    [list $core_left [expr {$f_left - $halo}]] \
        clock     {clk rst_n}               bottom [list $die_left [expr {$core_left + $corner_reach}]] \
        scan      {scan_*}                  bottom [list $die_left [expr {$s0_left - $halo}]]]
    foreach {interface patterns side span} $edges {
        set misplaced {}
        set count 0
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
            incr count
            lassign [pin_side $bterm] edge position
            if {$edge ne $side || $position < [lindex $span 0] || $position > [lindex $span 1]} {
                lappend misplaced "$name ($edge)"
            }
        }
        result pins_$interface [expr {$count > 0 && [llength $misplaced] == 0}] \
            [format "%d pins, %d off the %s edge between %.1f and %.1f %s" $count [llength $misplaced] $side {*}$span [lrange $misplaced 0 3]]
    }
}

# ============================================================================
# Scan
# ============================================================================

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain_flops [$inst getName]
    }
}
result scan_flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 3]"

# Clock gates instantiated in the RTL survive repair. The trunk script
# clones a gate whose registers lie on both sides of the middle SRAM row, or
# that has too many registers for one tree, and names the copy after it with
# the suffix _north or _east (flow/trunk.tcl); any other
# gate that the floorplan did not hold, and any floorplan gate that is gone,
# is a miss.
set clock_gates 0
set kept 0
set copies {}
set strays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
    incr clock_gates
    set name [$inst getName]
    if {[dict exists $floorplan_gates $name]} {
        incr kept
    } elseif {[regexp {^(.*?)(?:_north|_east)+$} $name -> original] && [dict exists $floorplan_gates $original]} {
        lappend copies $name
    } else {
        lappend strays $name
    }
}
set lost [expr {$clock_gates_before - $kept}]
result clock_gates [expr {$clock_gates_before > 0 && $lost == 0 && [llength $strays] == 0}] \
    "$clock_gates sg13g2_slgcp_1 placed: $kept of $clock_gates_before from the floorplan,\
 [llength $copies] trunk copies [lrange $copies 0 3], [llength $strays] others [lrange $strays 0 3]"

# ============================================================================
# Routing layers and supply
# ============================================================================

# Signal layers as the flow sets them
set settings [open [file join [file dirname [info script]] .. flow config.mk]]
set text [read $settings]
close $settings
regexp -line {^export\s+MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> lowest
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> highest
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set tech [ord::get_db_tech]
set stored_lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set stored_highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {[info exists lowest] && [info exists highest] && $lowest in $signal_layers && $highest eq "Metal5"
                             && $stored_lowest eq $lowest && $stored_highest eq $highest}] \
    "[expr {[info exists lowest] ? $lowest : "unset"}] to [expr {[info exists highest] ? $highest : "unset"}] in the flow, $stored_lowest to $stored_highest in the database"

set tracks [lmap grid [$block getTrackGrids] { [$grid getTechLayer] getName }]
result tracks [expr {[llength [lmap layer $tracks { expr {$layer in $signal_layers ? [continue] : $layer} }]] == 0}] \
    "tracks on [join $tracks {, }]"

# Nothing is drawn on TopMetal2, and the supply pins are on TopMetal1
set top_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                if {[$shape getTechVia] ne "NULL" && [[[$shape getTechVia] getTopLayer] getName] eq "TopMetal2"} { incr top_shapes }
            } elseif {[[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "TopMetal2"} { incr top_shapes }
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} { lappend supply_pin_layers $layer }
            if {[[$bterm getNet] getSigType] ni {POWER GROUND} && $layer ni $signal_layers} { incr top_shapes }
        }
    }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
result top_metal2 [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2 or signal pins above Metal5"
result supply_pins [expr {$supply_pin_layers eq "TopMetal1"}] "supply pins on [join $supply_pin_layers {, }]"

if {$failures} {
    puts "check_floorplan: $failures targets missed"
    exit 1
}
puts "check_floorplan: all targets met"
