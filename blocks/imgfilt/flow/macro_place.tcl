# Line-store macros along the top and bottom core edges, tone tables back to back across the middle
# Every row faces its pins (all on the macro's lower edge) toward a band of logic. The top row (R0) and the
# upper middle row (MX) face the upper band, which holds the first half of the lanes; the bottom row (MX) and
# the lower middle row (R0) face the lower band. The reduced configuration has one macro on each edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set pitch_x 0.48

set line_store {}
set tone {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_256x32* $master]} { lappend line_store [$inst getName] }
  if {[string match RM_IHPSG13_2P_256x16* $master]} { lappend tone [$inst getName] }
}
set line_store [lsort -dictionary $line_store]
set tone [lsort -dictionary $tone]
if {[llength $line_store] != [llength $tone] || [llength $line_store] == 0} {
  error "expected one line-store macro and one tone table a lane, found [llength $line_store] and [llength $tone]"
}

proc macro_height {name} {
  set block [ord::get_db_block]
  return [expr {[[[$block findInst $name] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
}

# One row of macros at height y, spread evenly so that the gaps also carry the row escapes
proc place_row {names y orient} {
  upvar core_x0 core_x0 core_x1 core_x1 core_y0 core_y0 row_height row_height pitch_x pitch_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set widths 0.0
  foreach name $names {
    set widths [expr {$widths + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  }
  set gap [expr {($core_x1 - $core_x0 - $widths) / ([llength $names] + 1)}]
  set x [expr {$core_x0 + $gap}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-9) * $row_height}]
  foreach name $names {
    set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
    set snapped [expr {round($x / $pitch_x) * $pitch_x}]
    puts "SRAM $name at $snapped $y $orient"
    place_macro -macro_name $name -location [list $snapped $y] -orientation $orient
    set x [expr {$x + $width + $gap}]
  }
}

set line_height [macro_height [lindex $line_store 0]]
set tone_height [macro_height [lindex $tone 0]]
set half [expr {([llength $line_store] + 1) / 2}]

if {[llength $line_store] == 1} {
  place_row $line_store [expr {$core_y1 - $line_height}] R0
  place_row $tone $core_y0 MX
} else {
  place_row [lrange $line_store 0 [expr {$half - 1}]] [expr {$core_y1 - $line_height}] R0
  place_row [lrange $line_store $half end] $core_y0 MX

  # the middle pair, SRAM_CHANNEL apart, so that no cell row fits between them
  set centre [expr {($core_y0 + $core_y1) / 2.0}]
  set lower [expr {$core_y0 + floor(($centre - $::env(SRAM_CHANNEL) / 2.0 - $tone_height - $core_y0) / $row_height) * $row_height}]
  set upper [expr {$core_y0 + ceil(($lower + $tone_height + $::env(SRAM_CHANNEL) - $core_y0) / $row_height) * $row_height}]
  place_row [lrange $tone 0 [expr {$half - 1}]] $upper MX
  place_row [lrange $tone $half end] $lower R0
}
