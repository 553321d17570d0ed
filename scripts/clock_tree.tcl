# ============================================================================
# clock_tree.tcl : core clock insertion delay and skew at slow
# ============================================================================

set insertion_limit 2.7
set skew_limit      0.6

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ============================================================================
# Slow corner only
# ============================================================================

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc $root/constraints/nance_dfe.func.sdc
source $platform/setRC.tcl

# The figures belong to the tree itself, so the sign-off derates are taken
# off here.
unset_timing_derate

# A routed database is extracted with the kit's rules, a placed one is
# estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The timer reads extracted parasitics only through SPEF. The kit's
    # rules are nominal, so the slow corner takes them 12% high, as sign-off
    # does.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
    set spef [file rootname $::env(CLOCK_ODB)]_clock_tree.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted, 12% high"
} else {
    # Clock nets are routed on Metal4 and Metal5
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ============================================================================
# Clock pins of clk
# ============================================================================

# Registers, and the SRAM clock pins, which the register query leaves out
proc on_clk {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk"} { return 1 }
    }
    return 0
}

set pins [all_registers -clock clk -edge_triggered -clock_pins]
set names [dict create]
foreach pin $pins { dict set names [get_full_name $pin] 1 }
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock] || ![on_clk $pin]} continue
        if {![dict exists $names [get_full_name $pin]]} { lappend pins $pin }
        incr macro_pins
    }
}

# ============================================================================
# Arrivals
# ============================================================================

set earliest ""
set latest ""
set count 0
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    incr count
}
if {$count == 0} {
    puts "FAIL no clock pins of clk found"
    exit 1
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]

# ============================================================================
# Result
# ============================================================================

puts "Core clock tree at slow, parasitics $parasitics, no derates"
puts [format "  %-20s %d, %d of them on SRAMs" "Clock pins" $count $macro_pins]
puts [format "  %-20s %.3f ns  %s" "Earliest arrival" {*}$earliest]
puts [format "  %-20s %.3f ns  %s" "Latest arrival" {*}$latest]

set failures 0
foreach {name value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set ok [expr {$value <= $limit}]
    if {!$ok} { incr failures }
    puts [format "%-4s %-10s %.3f ns, limit %.3f ns" [expr {$ok ? "ok" : "FAIL"}] $name $value $limit]
}
exit [expr {$failures > 0}]
