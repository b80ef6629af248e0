# Metal2 to Metal4 closed over each SRAM for global routing, except 3 um at its pin edges
# The SRAM views obstruct Metal4 only in strips, so a global route without this sends signals across the macros
# between their Metal4 supply pins, where the detailed router left several hundred shorts unresolved after ten
# passes. Sourced ahead of global routing, so that the repair there sees the detours, and again ahead of
# detailed routing, for the incremental global routes of antenna repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 3.0}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) - 3.0}]]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}
