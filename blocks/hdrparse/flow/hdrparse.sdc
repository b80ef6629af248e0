# hdrparse constraints; hdrparse_mode is flow (both mux inputs), func or div
set clk_period 5.7
set out_period 5.7
# OpenSTA gives a generated clock's period as 0 until the timer has run, so the SDC keeps its own table.
set periods [dict create clk_rx $clk_period clk_out $out_period clk_div [expr {2 * $clk_period}]]
if {![info exists hdrparse_mode]} {
  set hdrparse_mode [expr {[info exists ::env(HDRPARSE_MODE)] ? $::env(HDRPARSE_MODE) : "flow"}]
}
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_rx -period $clk_period [get_ports clk_rx]
create_clock -name clk_out -period $out_period [get_ports clk_out]

# The divided clock is defined on the gate after the divider flop, since one on the flop's own output stops
# the tree builder.
create_generated_clock -name clk_div -source [get_ports clk_rx] -divide_by 2 [get_pins u_out_div_buf/X]

set_clock_uncertainty -setup 0.10 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Output clock select
# The flow sees both mux inputs, so that its repair covers both modes. Each sign-off mode holds the select.
switch $hdrparse_mode {
  func { set_case_analysis 0 [get_ports out_clk_sel] }
  div  { set_case_analysis 1 [get_ports out_clk_sel] }
}
if {$hdrparse_mode eq "flow"} {
  # clk_out and clk_div never reach the output registers together: the mux passes one of them
  set_clock_groups -logically_exclusive -group clk_out -group clk_div
}

# Derates and limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Receive port and out_phase
set rx_inputs [get_ports {in_valid in_sop in_eop in_empty* in_data*}]
set rx_outputs [get_ports {in_ready out_phase}]
set clock_words [at_mean_arrival clk_rx]
set_input_delay {*}$clock_words -max [expr {0.30 * $clk_period}] $rx_inputs
set_input_delay {*}$clock_words -min 0.0 $rx_inputs
set_output_delay {*}$clock_words -max [expr {0.30 * $clk_period}] $rx_outputs
set_output_delay {*}$clock_words -min 0.0 $rx_outputs

# Metadata port and register bus, on whichever clock the mux passes
set out_inputs [get_ports {out_ready reg_req reg_write reg_addr* reg_wdata*}]
set out_outputs [get_ports {out_valid out_meta* out_class* out_hit out_rule* reg_ack reg_rdata*}]
set out_clocks [dict get {flow {clk_out clk_div} func {clk_out} div {clk_div}} $hdrparse_mode]
# In mode 2 the partner is on clk_rx. It samples an output one clk_rx period after the divided edge that
# launched it, and drives an input one clk_rx period before the divided edge that takes it, each with 30% of
# clk_rx's period. Against clk_div that is a delay of 11.4 - 0.7 * 5.7 = 7.41 ns. Outputs add the divider's
# insertion delay (clk_div's mean arrival behind clk_rx's at the worst corner, zero before the tree), because
# the partner's edge comes that much earlier. Inputs keep 7.41 ns and give up the same amount, which is slack.
proc divider_insertion {} {
  set divided [lindex [::clock_arrival::measure clk_div] 2]
  set source [lindex [::clock_arrival::measure clk_rx] 2]
  set worst 0.0
  dict for {corner time} $divided {
    if {[dict exists $source $corner]} {
      set worst [expr {max($worst, [sta::time_sta_ui [expr {$time - [dict get $source $corner]}]])}]
    }
  }
  return $worst
}
set first 1
foreach clock $out_clocks {
  set add [expr {$first ? {} : {-add_delay}}]
  set clock_words [at_mean_arrival $clock]
  if {$clock eq "clk_div"} {
    set input_budget [expr {[dict get $periods clk_div] - 0.70 * $clk_period}]
    set output_budget [expr {$input_budget + [divider_insertion]}]
  } else {
    set input_budget [expr {0.30 * [dict get $periods $clock]}]
    set output_budget $input_budget
  }
  set_input_delay {*}$clock_words -max $input_budget {*}$add $out_inputs
  set_input_delay {*}$clock_words -min 0.0 -add_delay $out_inputs
  set_output_delay {*}$clock_words -max $output_budget {*}$add $out_outputs
  set_output_delay {*}$clock_words -min 0.0 -add_delay $out_outputs
  set first 0
}

# Clock domain crossings
# Every crossing is a Gray-coded FIFO pointer, a FIFO entry written before the pointer that exposes it, a
# FIFO flush flag through a two-flop synchroniser or a reset synchroniser, so each path between two clocks is
# bounded by the faster clock's period, never by more than clk_rx's, and has no hold check.
set domains [concat clk_rx $out_clocks]
foreach from $domains {
  foreach to $domains {
    if {$from eq $to || ("$from $to" in {"clk_out clk_div" "clk_div clk_out"})} continue
    set bound [expr {min([dict get $periods $from], [dict get $periods $to], $clk_period)}]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Asynchronous resets
# Each reset is released through a two-flop synchroniser inside its domain, so the port only needs a bound.
set reset_ports [get_ports {rst_rx_n rst_out_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
