# ============================================================================
# layout_dump.tcl : cell and macro outlines for the layout picture
# ============================================================================
# Run as: ODB=... DUMP=... openroad -no_init -exit scripts/layout_dump.tcl

read_db $::env(ODB)
set out [open $::env(DUMP) w]
set b [ord::get_db_block]
puts $out "die [[$b getDieArea] xMin] [[$b getDieArea] yMin] [[$b getDieArea] xMax] [[$b getDieArea] yMax]"
puts $out "core [[$b getCoreArea] xMin] [[$b getCoreArea] yMin] [[$b getCoreArea] xMax] [[$b getCoreArea] yMax]"
foreach inst [$b getInsts] {
  if {![$inst isPlaced]} continue
  set m [$inst getMaster]
  set kind c
  if {[$m isBlock]} { set kind m } elseif {[$inst getPlacementStatus] eq "LOCKED" || ![catch {odb::dbIntProperty_find $inst slice_x} p] && $p ne "NULL"} { set kind s } elseif {[$m isSequential]} { set kind f } elseif {[string match "*slgcp*" [$m getName]]} { set kind g } elseif {[$inst getSourceType] eq "TIMING"} {set kind b}
  set bb [$inst getBBox]
  puts $out "$kind [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]"
}
foreach bt [$b getBTerms] { if {[[$bt getNet] getSigType] in {POWER GROUND}} continue; foreach bp [$bt getBPins] { if {[$bp getPlacementStatus] ni {NONE UNPLACED}} { set bb [$bp getBBox]; puts $out "p [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax] [$bt getName]" } } }
close $out
