# ============================================================================
# power_sources.tcl : TopMetal1 feed points for the sign-off configuration
# ============================================================================

# Prints the sources.VDD and sources.VSS lists of the [power] table from the
# block pins of a database (POWER_ODB). Each TopMetal1 pin is fed at its two
# ends and its middle, 0.4 um inside the pin.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set inset 0.4

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no supply net $net_name" }
    set points {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
                set bottom [expr {[ord::dbu_to_microns [$box yMin]] + $inset}]
                set top [expr {[ord::dbu_to_microns [$box yMax]] - $inset}]
                lappend points [list $x $bottom [expr {($bottom + $top) / 2}] $top]
            }
        }
    }
    if {[llength $points] == 0} { error "net $net_name has no TopMetal1 pin" }

    puts "sources.$net_name = \["
    foreach point [lsort -real -index 0 $points] {
        lassign $point x bottom middle top
        set line [format {    ["TopMetal1", %8.2f, %8.2f], ["TopMetal1", %8.2f, %8.2f], ["TopMetal1", %8.2f, %8.2f],} \
            $x $bottom $x $middle $x $top]
        puts $line
    }
    puts "\]"
}
