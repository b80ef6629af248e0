# Detailed routing with Metal2 to Metal4 obstructed over each SRAM, except 3 um at its pin edges
# The router's tracks over an SRAM lie between the macro's Metal4 supply pins but off their grid, and a wire on
# one ends in a sliver against a pin: the first full start spent 80 minutes of detailed routing on such shorts.
# sram_route_unblock.tcl removes the obstructions once routing and antenna repair are done.
source [file join [file dirname [info script]] sram_route_regions.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::sram_route_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  foreach layer {Metal2 Metal3 Metal4} {
    lappend ::sram_route_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + $margin}] [$box xMax] [expr {[$box yMax] - $margin}]]
  }
}
