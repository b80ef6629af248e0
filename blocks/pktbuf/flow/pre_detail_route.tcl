# Global routing again with Metal2 to Metal4 closed over the SRAMs
# The SRAM views obstruct Metal4 only in strips, so the first global route sent signals across the macros
# between their Metal4 supply pins, where the detailed router left several hundred shorts unresolved after
# ten passes. The pin edges stay open.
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
global_route -congestion_iterations 30 -verbose
