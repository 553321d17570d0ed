# ============================================================================
# queries.tcl : queries and figures shared by the hook scripts
# ============================================================================

# Placement keep-out around every SRAM, in um
set ::macro_halo 10.0

# Kit macros by role
set ::bank_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set ::buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist

# The one instance of a master whose name matches a pattern
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Outline of a box in um: left bottom right top
proc box_microns {box} {
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc core_box {} {
    return [box_microns [[ord::get_db_block] getCoreArea]]
}

proc die_box {} {
    return [box_microns [[ord::get_db_block] getDieArea]]
}

proc macro_box {inst} {
    return [box_microns [$inst getBBox]]
}
