# ============================================================================
# balance.tcl : gated and ungated clk trees brought level
# ============================================================================

# The tree builder builds every listed net as a tree of its own and does not
# balance them against each other, so each tree below a clock gate or a tap
# is measured and delayed at its top by whole buffer stages until its latest
# register is within half a stage of the latest register of clk. SRAM clock
# pins are brought up the same way to a fixed lead on the registers.

set block [ord::get_db_block]
set ::balance_stages 0

# ============================================================================
# Trees
# ============================================================================

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Register clock pins of clk by their database terminal
set clock_pins [all_registers -clock clk -edge_triggered -clock_pins]
set ::register_pins [dict create]
foreach pin $clock_pins {
    dict set ::register_pins [sta::sta_to_db_pin $pin] $pin
}

# Register clock pins below a net, through buffers. The timer counts the
# burst buffer SRAM's clock pin as a register too, but the SRAM pins are
# balanced on their own, with a lead.
proc tree_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {![[$inst getMaster] isBlock] && [dict exists $::register_pins $iterm]} {
                lappend pins [dict get $::register_pins $iterm]
            }
        }
    }
    return $pins
}

# Each tree has its top at a clock gate or at the register tree root below
# a tap. Gates of pclk have no clk registers below and are skipped later.
set tops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tops [list gate $inst]
    } elseif {[[$inst getMaster] isBlock]} {
        foreach pin {A_CLK B_CLK} {
            if {[$inst findITerm $pin] ne "NULL"} { lappend tops [list pin [$inst findITerm $pin]] }
        }
    } elseif {[string match clock_tap_* $name]} {
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $load]} {
                lappend tops [list tree $load]
            }
        }
    }
}

# Register clock pins of a tree, or the SRAM clock pin itself
proc top_pins {top} {
    lassign $top kind object
    if {$kind eq "gate"} {
        return [tree_pins [[$object findITerm GCLK] getNet]]
    } elseif {$kind eq "tree"} {
        return [tree_pins [[$object findITerm X] getNet]]
    }
    return [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
}

proc latest {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
    }
    return $worst
}

# One buffer stage put in at the top of a tree: the gate output, or the
# input of the register tree root, moves to a new net behind the stage
proc add_stage {top} {
    lassign $top kind inst
    set block [ord::get_db_block]
    set index [incr ::balance_stages]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_balance_$index]
    set net [odb::dbNet_create $block clock_balance_net_$index]
    $net setSigType CLOCK
    if {$kind eq "gate"} {
        set pin [$inst findITerm GCLK]
        set tree [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$stage findITerm A] connect $net
        [$stage findITerm X] connect $tree
    } else {
        set pin [expr {$kind eq "pin" ? $inst : [$inst findITerm A]}]
        set inst [$pin getInst]
        set feed [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$stage findITerm A] connect $feed
        [$stage findITerm X] connect $net
    }
    # The stage goes next to the pin it drives. At an SRAM origin it would
    # drive several hundred um of wire, which gave 1.1 ns of slew at the
    # clock pin and 1.7 ns of SRAM hold time at global routing.
    lassign [$pin getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
}

# ============================================================================
# Fanout
# ============================================================================

# The tree builder gives a small gated net one root buffer for all of its
# registers (32 on the configuration registers), over the kit's fanout
# limit of 8. Such a net is split here into groups of eight neighbouring
# loads, each behind a buffer of its own, before the trees are measured.
set ::clock_fanout_limit 8
set ::split_buffers 0

proc split_clock_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $::clock_fanout_limit} return

    # Loads in columns, so that each group is compact
    set loads [lsort -integer -index 1 $loads]
    set block [ord::get_db_block]
    for {set first 0} {$first < [llength $loads]} {incr first $::clock_fanout_limit} {
        set group [lrange $loads $first [expr {$first + $::clock_fanout_limit - 1}]]
        set index [incr ::split_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_split_$index]
        set branch [odb::dbNet_create $block clock_split_net_$index]
        $branch setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $branch
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }

    # A net with more than 64 loads needs a second level
    split_clock_net $net
}

set drivers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        lappend drivers [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master] && [string match clk* [$inst getName]]} {
        lappend drivers [$inst findITerm X]
    }
}
foreach driver $drivers {
    set net [$driver getNet]
    if {$net ne "NULL"} { split_clock_net $net }
}
puts [format "Clock fanout: %d buffers added to hold every clock net to %d loads" \
    $::split_buffers $::clock_fanout_limit]

# ============================================================================
# Balancing
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set trees [dict create]
foreach top $tops {
    dict set trees $top [top_pins $top]
}

# The target is the latest register before balancing. A tree gets another
# stage while its lag exceeds half of what its last stage added, so that no
# tree passes the target by more than half a stage and starts a chase.
set target [latest $clock_pins]

# SRAM clock pins are aimed this much ahead of the registers, which leaves
# the bank read path the time and keeps them inside the skew limit
set sram_lead 0.20
set expected [dict create]
set before [dict create]
dict for {top pins} $trees {
    dict set expected $top 0.15
    dict set before $top [latest $pins]
}
for {set round 0} {$round < 12} {incr round} {
    set added 0
    dict for {top pins} $trees {
        if {[llength $pins] == 0} continue
        set now [latest $pins]
        if {$round > 0 && $now > [dict get $before $top]} {
            dict set expected $top [expr {$now - [dict get $before $top]}]
        }
        dict set before $top $now
        set goal [expr {[lindex $top 0] eq "pin" ? $target - $sram_lead : $target}]
        if {$goal - $now > [dict get $expected $top] / 2} {
            add_stage $top
            incr added
        }
    }
    puts [format "Balance round %d: %d stages added" $round $added]
    if {$added == 0} break
    estimate_parasitics -placement
}
puts [format "Clock balance: %d stages on %d trees, target %.3f ns, latest %.3f ns" \
    $::balance_stages [dict size $trees] $target [latest $clock_pins]]
