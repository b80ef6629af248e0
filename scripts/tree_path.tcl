# The worst setup path through one pin, in a fresh session loaded as scripts/view_timing.tcl loads a view
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
  read_spef $::env(VIEW_SPEF)
  sta::set_path_divider /
}
read_parasitics
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) { source $sdc }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_parasitics

# one pin name a line, in the timer's spelling
set index 0
foreach name [split [string trim $::env(PATH_PINS)] "\n"] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "no pin $name" }
  puts "PATH_BEGIN $index"
  report_checks -through $pin -path_delay max -fields {input_pins} -digits 4 -format full
  puts "PATH_END $index"
  incr index
}
