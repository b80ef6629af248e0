# SRAM rows along the top and bottom core edges, and for SRAM_MIDDLE_PAIR a back-to-back pair across the middle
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

# SRAM_MIDDLE_PAIR = 1 (four rows): one row along each of the top and bottom edges and a back-to-back pair of
# rows across the middle, SRAM_CHANNEL apart, so that every row's pin edge faces a logic region and no net to
# an SRAM pin has to cross another SRAM. In name order: the top edge row (R0), the upper middle row (MX), the
# bottom edge row (MX) and the lower middle row (R0); each logic region thus holds two consecutive groups.
# Otherwise the rows stack from the top and bottom edges, pins toward the core centre.
set middle_pair [expr {[info exists ::env(SRAM_MIDDLE_PAIR)] && $::env(SRAM_MIDDLE_PAIR)}]
if {$middle_pair && $count != 4 * $per_row} {
  error "SRAM_MIDDLE_PAIR needs four rows of $per_row SRAMs, found $count SRAMs"
}
set centre [expr {($core_y0 + $core_y1) / 2.0}]
set lower_middle [expr {$core_y0 + floor(($centre - $channel / 2.0 - $height - $core_y0) / $row_height) * $row_height}]
set upper_middle [expr {$core_y0 + ceil(($lower_middle + $height + $channel - $core_y0) / $row_height) * $row_height}]

set index 0
foreach name $names {
  if {$middle_pair} {
    set group [expr {$index / $per_row}]
    set slot [expr {$index % $per_row}]
    switch $group {
      0 { set y [expr {$core_y1 - $height}]; set orient R0 }
      1 { set y $upper_middle; set orient MX }
      2 { set y $core_y0; set orient MX }
      3 { set y $lower_middle; set orient R0 }
    }
  } elseif {$index < $top_count} {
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
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-9) * $row_height}]
  puts "SRAM $name at $x $y $orient"
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  incr index
}
