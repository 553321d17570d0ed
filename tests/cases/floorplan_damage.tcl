# ============================================================================
# floorplan_damage.tcl : placed design with floorplan targets broken
# ============================================================================

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Middle-row bank turned to face south
foreach inst [$block getInsts] {
    if {[string match *u_bank_k* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set bank $inst
    }
}
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# A sample pin moved to the east edge
set pin [lindex [[$block findBTerm smp_valid] getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
foreach shape [$pin getBoxes] { odb::dbBox_destroy $shape }
odb::dbBox_create $pin [[$block getTech] findLayer Metal3] [expr {[$die xMax] - 400}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + 400}]

# A flop without scan, inside the halo of bank F
foreach inst [$block getInsts] {
    if {[string match *u_bank_f* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set north [$inst getBBox]
    }
}
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] damage_plain_flop]
$flop setLocation [expr {[$north xMin] + 20000}] [expr {[$north yMin] - 7560}]
$flop setPlacementStatus PLACED

write_db $::env(DAMAGED_ODB)
