# One view timed in a fresh session: figures on stdout as "FIGURE name value"
# Loaded as sign-off loads a view: SPEF with its own divider, the mode's SDC files sourced once the tree is built,
# clocks propagated, on-chip variation, recovery and removal checked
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
sta::set_gated_clk_checks_enabled 1
read_parasitics

puts "FIGURE setup_wns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts "FIGURE setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
puts "FIGURE hold_wns [sta::format_time [sta::worst_slack_cmd min] 4]"
puts "FIGURE hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 4]"
puts "FIGURE setup_count [sta::endpoint_violation_count max]"
puts "FIGURE hold_count [sta::endpoint_violation_count min]"
# The timer's violation counts take a load slack within 1 fF of zero as met, where sign-off counts it, so the
# pins are counted from the full report
proc count_violated {flag} {
  sta::redirect_string_begin
  report_check_types $flag -max_count 1000000 -digits 6 -no_line_splits
  set text [sta::redirect_string_end]
  regexp -all {\(VIOLATED\)} $text
}
puts "FIGURE max_slew [count_violated -max_slew]"
puts "FIGURE max_capacitance [count_violated -max_capacitance]"

# Share of setup TNS on paths that start or end at a macro
set macro_tns 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property [get_property $path startpoint] full_name]
  set end [get_property [get_property $path endpoint] full_name]
  # the path end's own slack is in seconds
  set slack [$path slack]
  foreach pin [list $start $end] {
    set inst [file dirname $pin]
    if {$inst eq "."} continue
    set cell [get_cells -quiet $inst]
    if {$cell ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set macro_tns [expr {$macro_tns + $slack}]
      break
    }
  }
}
puts "FIGURE setup_tns_macro [sta::format_time $macro_tns 4]"
