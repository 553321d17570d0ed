# ============================================================================
# eco.tcl : timing repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set source $::env(ECO_SOURCE)

# Routed parasitics of each corner
read_spef -corner slow $source/6_final_slow.spef
read_spef -corner fast $source/6_final_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Cells before the repair
proc instance_state {inst} {
    set location [$inst getLocation]
    return [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1]]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
    dict set before_nets [$inst getName] [signal_nets $inst]
}

# Plain fill only; the decaps stay where the router saw them
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "Removed $fillers fill cells"

# Repair. On the routed block, new buffers on setup paths and removed
# buffers stop the incremental router (RSZ-0074, GRT-0703), so setup is
# repaired by sizing and pin swaps, and only hold repair adds cells. The
# incremental router stopped on the first hold buffers of grt1's block with
# GRT-0232 (congestion too high) under the flow's layer reserves, so it may
# leave local overflow to the detailed router.
global_route -start_incremental -allow_congestion

# The clock port drives the trunk's first stage itself. A database whose
# trunk has a buf_16 at the port, feeding a single trunk buffer some 270 um
# north, loses that buffer here; the trunk script no longer places it. On
# fp3's block after three passes it cost 0.12 ns of the 2.752 ns insertion
# delay (limit 2.7 ns), the same for every sink, so taking it out leaves
# skew and the setup and hold relations inside the clock as they were, and
# the port budgets follow the tree. fp3's fifth pass, with this step, read
# 2.697 ns and skew 0.596 ns, from 2.757 ns and 0.595 ns after the fourth.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![string match clock_trunk_* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm X] getNet]
    set next {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} { lappend next $iterm }
    }
    if {[llength $next] != 1 || ![string match clock_trunk_* [[[lindex $next 0] getInst] getName]]} {
        continue
    }
    set stage [lindex $next 0]
    puts "ECO: clock port [$bterm getName] drives [[$stage getInst] getName] directly; [$root getName] removed"
    $stage disconnect
    $stage connect $net
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
}

# Clock pins over the clock-slew limit at the slow corner. The sign-off
# holds clock-pin slew to 150 ps at typical; the tree is held to it at slow.
# On full2's block only six pins were over at slow, all lane 1 result
# registers whose leaf buffers stood some 300 um from them, so such a
# leaf buffer moves to the centroid of its sinks and both of its nets are
# routed again. The move comes after the incremental router opens, so that
# it sees both nets change.
set clock_slew_limit 0.150
set far_leaves [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set far_leaves [[$other getInst] getName] 1
            }
        }
    }
}
foreach name [dict keys $far_leaves] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || [$inst getPlacementStatus] ne "PLACED"} {
        puts "ECO: clock driver $name ($master, [$inst getPlacementStatus]) not moved"
        continue
    }
    set net [[$inst findITerm X] getNet]
    set sx 0.0
    set sy 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    lassign [$inst getLocation] x0 y0
    set x1 [expr {int($sx / $sinks)}]
    set y1 [expr {int($sy / $sinks)}]
    $inst setLocation $x1 $y1
    puts [format "ECO: clock leaf %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d sinks" $name \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $sinks]
}

# Skew trim on the routed tree. The balance step at the tree levels each
# tree by placement estimates. On fp3's block after six passes the routed
# tree read 0.604 ns of skew at slow (limit 0.6 ns) in the clock tree
# check, from bank F's A_CLK at 2.093 ns to the burst buffer's capture1[21]
# at 2.696 ns. The early pins were bank F's and bank B's A_CLK (2.093 and
# 2.147 ns), bank F's B_CLK (2.143 ns), bank K's A_CLK (2.167 ns), the
# reciprocal unit's gated tree (491 registers from 2.122 to 2.324 ns) and
# the first west strip tap's tree (243 registers from 2.125 to 2.282 ns).
# The late end was the south channel's trees, whose worst setup paths into
# ftf_q and pair B's regressor_q had 0.023 and 0.101 ns to spare, so they
# cannot come earlier. So each tree whose earliest pin lies more than
# skew_window before the latest clk pin gets one more buf_4 stage at its
# top, as the balance step adds them, and the repair below takes the hold
# paths that the later clock shortens. Arrivals here carry the SDC's 5%
# late derate, so the window is about 0.52 ns in the clock tree check's
# terms. On fp3's sixth pass it took those four SRAM pins and two trees.
set skew_window 0.55
set trim_master [[ord::get_db] findMaster sg13g2_buf_4]

proc trim_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc trim_on_clk {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk"} {
            return 1
        }
    }
    return 0
}

# Register clock pins of clk by database terminal
set trim_registers [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set trim_registers [sta::sta_to_db_pin $pin] $pin
}

# clk register pins below a net, through buffers
proc trim_tree_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[trim_is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {![[$inst getMaster] isBlock] && [dict exists $::trim_registers $iterm]} {
                lappend pins [dict get $::trim_registers $iterm]
            }
        }
    }
    return $pins
}

# Trees: below each clock gate, below each tap's buffers, and each SRAM
# clock pin on its own
set trim_tops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend trim_tops [list gate [$inst findITerm GCLK] [trim_tree_pins $net]]
        }
    } elseif {[$master isBlock]} {
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/$name]
            if {[trim_on_clk $pin]} {
                lappend trim_tops [list pin $iterm [list $pin]]
            }
        }
    } elseif {[string match clock_tap_* [$inst getName]]} {
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [trim_is_buffer $load]} {
                lappend trim_tops [list tree [$load findITerm A] [trim_tree_pins [[$load findITerm X] getNet]]]
            }
        }
    }
}

proc trim_span {pins} {
    set early 1e9
    set late -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
    }
    return [list $early $late]
}

set trim_latest -1e9
set trim_pins 0
foreach top $trim_tops {
    set pins [lindex $top 2]
    if {[llength $pins] == 0} {
        continue
    }
    set trim_latest [expr {max($trim_latest, [lindex [trim_span $pins] 1])}]
    incr trim_pins [llength $pins]
}
if {$trim_pins == 0} {
    error "ECO: no clk clock pins found for the skew trim"
}
puts [format "ECO: skew trim over %d trees, %d clk pins, latest %.3f ns" \
    [llength $trim_tops] $trim_pins $trim_latest]

# One stage at a tree's top: a gate's output, or the input of a tap's
# buffer or of an SRAM clock pin, moves to a new net behind the stage
set trim_stages 0
set trim_index 0
foreach top $trim_tops {
    lassign $top kind iterm pins
    if {[llength $pins] == 0} {
        continue
    }
    lassign [trim_span $pins] early late
    if {$early >= $trim_latest - $skew_window} {
        continue
    }
    while {[$block findInst "clock_trim_$trim_index"] ne "NULL"
           || [$block findNet "clock_trim_net_$trim_index"] ne "NULL"} {
        incr trim_index
    }
    set stage [odb::dbInst_create $block $trim_master "clock_trim_$trim_index"]
    set net [odb::dbNet_create $block "clock_trim_net_$trim_index"]
    $net setSigType CLOCK
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$kind eq "gate"} {
        [$stage findITerm A] connect $net
        [$stage findITerm X] connect $old
    } else {
        [$stage findITerm A] connect $old
        [$stage findITerm X] connect $net
    }
    # Beside the pin that it drives or that drives it
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    puts [format "ECO: clock_trim_%d at the top of %s/%s (%d pins, %.3f to %.3f ns)" $trim_index \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [llength $pins] $early $late]
    incr trim_stages
}
puts "ECO: $trim_stages skew trim stages"

# Useful skew at the launch of the worst setup paths. On clean12's block
# after its ECO passes (runs fix3 and fix4) every failing endpoint was an
# FTF line register fed from lane 1's result magnitude through the
# decision's arithmetic and the crossing of the middle row, and sizing did
# not close it. Lane 1's result tree had three balance stages below its
# gate, its registers' own inputs had 1.76 ns of setup to spare, and every
# tree of clk read within the skew window. So a tree that launches a path
# with less than useful_slack of setup slack loses the balance stage at its
# top when its earliest pin stays inside the skew trim's window, when its
# registers' inputs keep useful_setup_keep of setup slack past the stage's
# delay, and when the paths that it launches lose no more than
# useful_hold_loss below zero hold slack, which the hold repair below
# takes. One stage a tree a pass. The threshold lies above zero since a
# pass's routed result reads 0.1 to 0.3 ns worse than its repair's
# estimate on the paths it repaired (runs fix3 and fix4).
# On fix4's database lane 1's result tree read 1.761 ns of setup at its
# inputs and 0.055 ns of hold on the paths it launches, against a stage of
# 0.140 ns late and 0.052 ns fast; the worst of those hold paths at the
# sign-off's fast corner end on scan inputs (SCD) of lane 1's registers.
# With the failing paths alone (threshold zero) a pass from fix4 took that
# stage and read -0.069 ns over 5 endpoints at sign-off against fix4's
# -0.118 ns, the worst now from lane 0's result, whose paths the pass had
# estimated above zero (run fix6). With the threshold a further pass from
# fix6 took three more stages (lane 0's result tree, the scalar unit's
# second stage and one tap tree) and read +0.030 ns of setup and +0.048 ns
# of hold at sign-off, electrical and clocks passing (run fix7).
set useful_slack      0.20
set useful_setup_keep 0.30
set useful_hold_loss  0.10

# Register name to its tree, over the trees of the skew trim
set register_top [dict create]
set top_index 0
foreach top $trim_tops {
    foreach pin [lindex $top 2] {
        dict set register_top [get_full_name [get_cells -of_objects $pin]] $top_index
    }
    incr top_index
}

# Balance stage at a tree's top: the gate's only load, or the tap's
# tree root itself, when it is a balance buffer
proc useful_stage {top} {
    lassign $top kind iterm pins
    if {$kind eq "gate"} {
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] == 1 && [string match clock_balance_* [[[lindex $loads 0] getInst] getName]]} {
            return [[lindex $loads 0] getInst]
        }
    } elseif {$kind eq "tree" && [string match clock_balance_* [[$iterm getInst] getName]]} {
        return [$iterm getInst]
    }
    return NULL
}

set launch_tops [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $useful_slack] {
    # The startpoint of a register's path is its output pin
    set start [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    if {[dict exists $register_top $start]} {
        dict set launch_tops [dict get $register_top $start] 1
    }
}
set useful_stages 0
foreach index [lsort -integer [dict keys $launch_tops]] {
    set top [lindex $trim_tops $index]
    lassign $top kind iterm pins
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set stage [useful_stage $top]
    if {$stage eq "NULL"} {
        puts "ECO: useful skew: $label has no balance stage at its top"
        continue
    }
    set stage_in  [get_pins [$stage getName]/A]
    set stage_out [get_pins [$stage getName]/X]
    set late_delay [expr {[get_property $stage_out arrival_max_rise] - [get_property $stage_in arrival_max_rise]}]
    set fast_delay [expr {[get_property $stage_out arrival_min_rise] - [get_property $stage_in arrival_min_rise]}]
    lassign [trim_span $pins] early late
    set cells {}
    foreach pin $pins {
        lappend cells [get_cells -of_objects $pin]
    }
    set setup_in 1e9
    foreach path_end [find_timing_paths -path_delay max -to $cells -group_path_count 1] {
        set setup_in [expr {min($setup_in, [get_property $path_end slack])}]
    }
    set hold_out 1e9
    foreach path_end [find_timing_paths -path_delay min -from $cells -group_path_count 1] {
        set hold_out [expr {min($hold_out, [get_property $path_end slack])}]
    }
    set verdict [format "%s: %d pins %.3f to %.3f ns, stage %s %.3f ns (fast %.3f), setup in %.3f, hold out %.3f" \
        $label [llength $pins] $early $late [$stage getName] $late_delay $fast_delay $setup_in $hold_out]
    if {$early - $late_delay < $trim_latest - $skew_window} {
        puts "ECO: useful skew kept, window: $verdict"
        continue
    }
    if {$setup_in < $late_delay + $useful_setup_keep} {
        puts "ECO: useful skew kept, setup: $verdict"
        continue
    }
    if {$hold_out - $fast_delay < -$useful_hold_loss} {
        puts "ECO: useful skew kept, hold: $verdict"
        continue
    }
    set in_net  [[$stage findITerm A] getNet]
    set out_net [[$stage findITerm X] getNet]
    foreach load [$out_net getITerms] {
        if {[$load getInst] ne $stage} {
            $load disconnect
            $load connect $in_net
        }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $out_net
    puts "ECO: useful skew removed: $verdict"
    incr useful_stages
}
puts "ECO: $useful_stages balance stages removed for useful skew"

# Nets on failing setup paths whose routes detour round a macro row. On
# full2's block after one pass (run eco4), three buffers that placement
# repair had put on nets from the lane channel to the regressor drove
# 0.65 to 0.76 ns of wire each: their routes ran about 900 um outside the
# box of their pins, round the middle SRAM row. Sizing cannot shorten such
# a wire and the resizer buffers by Steiner estimates, which know no
# detour, so here the far sinks of each such net take a buffer at the point
# of the route farthest outside the pins' box. Each half is then routed and
# driven on its own.
set detour_delay    0.30
set detour_distance [ord::microns_to_dbu 200]
set detour_master   [[ord::get_db] findMaster sg13g2_buf_16]

# Points of a routed wire, in dbu
proc wire_points {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    while {1} {
        set op [$decoder next]
        # END_DECODE
        if {$op == 12} {
            break
        }
        # POINT and POINT_EXT
        if {$op == 4 || $op == 5} {
            lassign [$decoder getPoint] x y
            lappend points [list $x $y]
        }
    }
    return $points
}

# Route point farthest outside the box of a net's pins, and that distance
proc detour_extremity {net} {
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set best {}
    set distance -1
    foreach point [wire_points $net] {
        lassign $point x y
        set d [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$d > $distance} {
            set distance $d
            set best $point
        }
    }
    return [list $best $distance]
}

# Sink pins that see more than detour_delay of wire on a failing path
set far_sinks [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set previous {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {}} {
            lassign $previous driver driver_arrival
            if {[get_property $driver direction] eq "output" && [get_property $pin direction] eq "input"
                && $arrival - $driver_arrival > $detour_delay} {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm ne "NULL"} {
                    dict set far_sinks [[$iterm getNet] getName] [$iterm getInst] [$iterm getMTerm]
                }
            }
        }
        set previous [list $pin $arrival]
    }
}
# Sink pins over the slew limit at any corner. On eco7's block bank W's B_ADDR[0]
# saw 1.90 ns against the SRAM's 0.595 ns: its buffer stood south of the
# bank and the wire ran 2,918 um round the middle row to the pin on the
# bank's north edge. An address pin has setup to spare, so no failing path
# names it.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> iname mterm slew]} {
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $iname]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $iname]
    }
    if {$inst eq "NULL"} {
        puts "ECO: slew violator $iname/$mterm not found"
        continue
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set far_sinks [[$iterm getNet] getName] $inst [$iterm getMTerm]
        dict set slew_nets [[$iterm getNet] getName] $slew
    }
}
# Weak drivers on failing setup paths. On clean6's block after two passes
# the worst paths still ran through small gates that drive long routed
# nets: a nand2_2 with 204 fF and 1.01 ns of output slew, an a21oi_2 with
# 173 fF and 1.13 ns, each costing about 0.85 ns. Their cells have no
# larger size in the library, and the setup repair here sizes only, since
# buffering on a routed block stopped the repair (RSZ-0074, run eco1) and
# its buffered nets were not built (RSZ-0075). So each driver on a failing
# path whose output slew is over drive_slew at the slow corner gets a
# buf_8 beside it that takes all of its loads. The list is taken on the
# routed parasitics, before the detour buffers change any net. In run
# fp3 the first pass placed 180 such buffers and the second 14, and the
# two passes took the routed base from -2.150 ns (the stage's own reading)
# to -0.049 ns at sign-off
# (the floorplan changed in the same run, so the step's own share is not
# measured).
set drive_slew   0.45
set drive_master [[ord::get_db] findMaster sg13g2_buf_8]
set weak_drivers [dict create]
set failing_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
            dict set failing_drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] 1
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $drive_slew} {
            continue
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        dict set weak_drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] $slew
    }
}

# Drivers over the capacitance limit at any corner get the same buffer.
# After run fp3's third pass 52 pins were over at slow, each the driver of
# a routed net that crosses the middle SRAM row or runs round it (pair F's
# regressor_q[5]: 388 fF against 300 fF, four loads spread over 647 um).
# repair_design buffers by Steiner estimates, which know no detour, and
# left every one of them from the second pass to the third. A buf_8 may
# drive 2.4 pF at slow. The SRAM data outputs, whose limit is 64 fF, get
# theirs at the pin. A fourth pass on fp3's database with this step read
# 10 pins over at slow and 1 at fast at sign-off (from 52 and 7); eight of
# the ten were SRAM outputs, since that trial kept one pin a cell. After
# the fifth, 2 pins were over, each new: the pass's own reroutes lengthen
# some nets, so a driver takes the buffer once its load reaches
# cap_margin of its Liberty limit. The timer's report lists every driver
# over a design limit set far below any Liberty limit (the tighter limit
# counts), and each listed load is then held to its own cell's limit. The
# sixth pass, with this rule, took 25 such drivers and left no pin over.
set cap_margin 0.90

# Output limits of the Liberty views by cell and pin; a bus by its name
proc liberty_cap_limits {files} {
    set limits [dict create]
    foreach file $files {
        set channel [open $file]
        set cell ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
                set pin ""
            } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\s\[]+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                set key $cell/$pin
                if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
                    dict set limits $key $value
                }
            }
        }
        close $channel
    }
    return $limits
}
set cap_limits [liberty_cap_limits [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) \
                                          $::env(TYP_LIB_FILES)]]
puts "ECO: [dict size $cap_limits] Liberty capacitance limits"
if {[dict size $cap_limits] == 0} {
    error "ECO: no Liberty capacitance limit found"
}

set_max_capacitance 0.05 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set cap_report [sta::redirect_string_end]
set_max_capacitance 1000 [current_design]
set cap_drivers 0
foreach line [split $cap_report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name load]} {
        continue
    }
    # Ports and clock drivers are left to the port and clock steps
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set mterm [[$iterm getMTerm] getName]
    set limit_key [[[$iterm getInst] getMaster] getName]/[regsub {\[.*} $mterm ""]
    if {![dict exists $cap_limits $limit_key]
        || $load < $cap_margin * [dict get $cap_limits $limit_key]} {
        continue
    }
    # Keyed by pin: an SRAM has several outputs over the limit
    set key [list [[$iterm getInst] getName] $mterm]
    if {![dict exists $weak_drivers $key]} {
        dict set weak_drivers $key \
            [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr cap_drivers
    }
}
puts "ECO: $cap_drivers drivers at [expr {round($cap_margin * 100)}]% of their capacitance limit or more, besides the weak drivers"

# Ports without a buffer. After run fp3's passes seven scan ports met
# logic directly (scan_in[1], scan_in[2], scan_in[7], scan_out[2],
# scan_out[3] and two more): the chains are stitched after the flow
# buffers its ports. Each such port gets a buf_4 at its pin, and the port's
# net keeps only the port and the buffer.
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers 0
set port_index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && [$master getName] ne "sg13g2_antennanp"} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    while {[$block findInst "eco_port_$port_index"] ne "NULL"
           || [$block findNet "eco_port_net_$port_index"] ne "NULL"} {
        incr port_index
    }
    set buffer [odb::dbInst_create $block $port_master "eco_port_$port_index"]
    set inner [odb::dbNet_create $block "eco_port_net_$port_index"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO: port [$bterm getName] ([$bterm getIoType]) gets eco_port_$port_index"
    incr port_buffers
}
puts "ECO: $port_buffers port buffers"

set detours 0
set detour_index 0
foreach name [dict keys $far_sinks] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [detour_extremity $net] point distance
    if {$distance < $detour_distance} {
        puts [format "ECO: %s has no detour (%.1f um outside its pins)" $name [ord::dbu_to_microns $distance]]
        continue
    }
    # Names stay unique over passes
    while {[$block findInst "eco_detour_$detour_index"] ne "NULL"
           || [$block findNet "eco_detour_net_$detour_index"] ne "NULL"} {
        incr detour_index
    }
    set buffer [odb::dbInst_create $block $detour_master "eco_detour_$detour_index"]
    set far_net [odb::dbNet_create $block "eco_detour_net_$detour_index"]
    set sinks 0
    dict for {inst mterm} [dict get $far_sinks $name] {
        set iterm [$inst getITerm $mterm]
        $iterm disconnect
        $iterm connect $far_net
        incr sinks
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    lassign $point x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "ECO: %s detours %.1f um; %d far sinks on eco_detour_%d at (%.1f, %.1f) um" \
        $name [ord::dbu_to_microns $distance] $sinks $detour_index \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr detours
}
puts "ECO: $detours detour buffers"

# Slew sinks on nets without a detour. From clean16's second pass on, bank
# B's B_DIN[25] read 0.603 ns against the SRAM's 0.595 ns at slow: a
# nor2b_1 drives it over 141 um of wire that stays within 1.9 um of the
# pins' box, and no failing path passes the driver, so neither the detour
# step nor the drive step took it. Such a driver gets the drive step's
# buf_8 beside it. A driver on a failing setup path is left to the setup
# repair, since the buffer would add its delay to that path.
set slew_drivers 0
dict for {name slew} $slew_nets {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [lindex [detour_extremity $net] 1] >= $detour_distance} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set key [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    if {[dict exists $weak_drivers $key]} {
        continue
    }
    if {[dict exists $failing_drivers $key]} {
        puts "ECO: [join $key /] drives slew sink net $name on a failing path, left to the setup repair"
        continue
    }
    dict set weak_drivers $key $slew
    puts [format "ECO: %s drives %s, %.3f ns of slew at a sink and no detour" [join $key /] $name $slew]
    incr slew_drivers
}
puts "ECO: $slew_drivers drivers of slew sinks without a detour"

set drive_buffers 0
set drive_index 0
dict for {key slew} $weak_drivers {
    lassign $key name mterm
    set iterm [[$block findInst $name] findITerm $mterm]
    set net [$iterm getNet]
    while {[$block findInst "eco_drive_$drive_index"] ne "NULL"
           || [$block findNet "eco_drive_net_$drive_index"] ne "NULL"} {
        incr drive_index
    }
    set buffer [odb::dbInst_create $block $drive_master "eco_drive_$drive_index"]
    set near_net [odb::dbNet_create $block "eco_drive_net_$drive_index"]
    $iterm disconnect
    $iterm connect $near_net
    [$buffer findITerm A] connect $near_net
    [$buffer findITerm X] connect $net
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] - x y
    } else {
        lassign [[$iterm getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "ECO: %s/%s drives %s with %.3f ns of slew; eco_drive_%d takes its %d loads" \
        $name $mterm [$net getName] $slew $drive_index [expr {[llength [$net getITerms]] - 1}]]
    incr drive_buffers
}
puts "ECO: $drive_buffers drive buffers"

# The slice flops are LOCKED at their sites, and a repair that sizes one up
# can stop legalization: on fp3's routed base a trial pass without the
# weak-driver buffers sized one up next to a held tie cell (DPL-0033).
# Holding them as dont_touch stopped a later pass instead, when
# repair_design could not buffer a net with a held load (RSZ-3006, fp3's
# fifth pass). So the repair runs free, and a LOCKED cell that it resized
# gets its own master back before legalization.
set locked_masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        dict set locked_masters [$inst getName] [$inst getMaster]
    }
}

# No parasitics source is set here, so each repair warns EST-0027 (wire load
# models) for the nets that it changes. Setting placement estimates as the
# source before reading the routed parasitics (run eco6) removed the warning
# but made the setup repair stop on paths that the sign-off still failed:
# -1.94 ns against -0.63 ns without it (run eco4). The likely cause, that
# the estimates replaced the detoured routed parasitics of the resized
# cells' nets, was not traced further.

# Slew, capacitance and fanout on the routed parasitics: the repair after
# global routing buffers on Steiner estimates and left nets that the routes
# detour round the macro rows over the limits (full2: 236 slew and 117
# capacitance pins at slow in the sign-off).
# The repair's new buffers are buf_4 or larger: on fp3's fifth pass the two
# pins left over capacitance were buf_1 cells that repair_design had put on
# nets whose routes came out longer than its Steiner estimate (350 and
# 325 fF against the buf_1's 300 fF). A buf_4 may drive 1.2 pF.
#
# With buf_1 and buf_2 barred, repair_design took sg13g2_dlygate4sd3_1, a
# delay cell, for every fanout buffer that it inserted: 12 in clean12's
# first pass and 11 more in its second, where one of them drove eight loads
# on the worst setup path with 1.45 ns of delay. The delay cells are barred
# here too and freed again for the hold repair, and a fanout buffer that an
# earlier pass left as a delay cell becomes a buf_4.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set fanout_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^fanout[0-9]+$} [$inst getName]]
        && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        $inst swapMaster $fanout_buffer
        incr swapped
    }
}
puts "ECO: $swapped fanout delay cells made buf_4"
set small_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
set_dont_use $small_buffers
set_dont_use $delay_cells
repair_design -verbose
unset_dont_use $small_buffers
unset_dont_use $delay_cells
repair_timing -setup -repair_tns 100 -max_passes 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set restored 0
dict for {name master} $locked_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
        puts "ECO: LOCKED [$inst getName] restored from [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
        incr restored
    }
}
puts "ECO: $restored of [dict size $locked_masters] LOCKED cells restored to their masters"
global_connect

# Only new and resized cells move during legalization
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
        foreach net [signal_nets $inst] {
            dict set touched $net 1
        }
    }
}
foreach name [dict keys $before_nets] {
    if {[$block findInst $name] eq "NULL"} {
        foreach net [dict get $before_nets $name] {
            dict set touched $net 1
        }
    }
}
# The resizer already drops the wires of the nets it changes while the
# incremental router is open, so most touched nets arrive here unrouted.
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts [format "ECO: %d touched nets, %d of them cleared here, %d signal nets without wires" \
    [dict size $touched] $cleared $unrouted]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# The new wires may break the antenna rule like any other. On grt1's block
# one round of diodes left 2 of 41 nets, so up to three rounds are run.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
