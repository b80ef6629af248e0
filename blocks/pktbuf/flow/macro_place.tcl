# SRAM rows along the top and bottom core edges, pins toward the core centre
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
}
set names [lsort -dictionary $names]
set count [llength $names]
set per_row $::env(SRAM_PER_ROW)
set channel $::env(SRAM_CHANNEL)
set master [[$block findInst [lindex $names 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set row_height 3.78
set pitch_x 0.48

# Macro columns are spread evenly so that the gaps also carry the row escapes
set gap [expr {($core_x1 - $core_x0 - $per_row * $width) / ($per_row + 1)}]
set top_count [expr {($count + 1) / 2}]

set index 0
foreach name $names {
  if {$index < $top_count} {
    set slot $index
    set row [expr {$slot / $per_row}]
    set y [expr {$core_y1 - ($row + 1) * $height - $row * $channel}]
    set orient R0
  } else {
    set slot [expr {$index - $top_count}]
    set row [expr {$slot / $per_row}]
    set y [expr {$core_y0 + $row * ($height + $channel)}]
    set orient MX
  }
  set column [expr {$slot % $per_row}]
  set x [expr {$core_x0 + $gap + $column * ($width + $gap)}]
  set x [expr {round($x / $pitch_x) * $pitch_x}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  puts "SRAM $name at $x $y $orient"
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  incr index
}
