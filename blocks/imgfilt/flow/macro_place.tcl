# Macros along the top and bottom core edges only, each lane's line-store macro beside its tone table
# Every row faces its pins (all on the macro's lower edge) toward the one band of logic between the rows: the
# top row (R0) holds the first half of the lanes' macros and the bottom row (MX) the rest. A row of macros across
# the middle would cut the lanes in two, since every lane reads the window registers that all lanes share.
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

set half [expr {([llength $line_store] + 1) / 2}]
set top {}
set bottom {}
for {set lane 0} {$lane < [llength $line_store]} {incr lane} {
  set pair [list [lindex $line_store $lane] [lindex $tone $lane]]
  if {[llength $line_store] == 1} {
    set top [list [lindex $line_store 0]]
    set bottom [list [lindex $tone 0]]
  } elseif {$lane < $half} {
    lappend top {*}$pair
  } else {
    lappend bottom {*}$pair
  }
}
place_row $top [expr {$core_y1 - [macro_height [lindex $top 0]]}] R0
place_row $bottom $core_y0 MX
