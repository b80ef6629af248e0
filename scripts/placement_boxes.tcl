# Instance boxes of a database, one line each: kind x0 y0 x1 y1 (um)
read_db $::env(PNG_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PNG_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin]/double($dbu)}] [expr {[$die yMin]/double($dbu)}] [expr {[$die xMax]/double($dbu)}] [expr {[$die yMax]/double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller]} {
    set kind fill
  } elseif {[string match $::env(PNG_HIGHLIGHT)* [$inst getName]]} {
    set kind added
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]"
}
close $out
