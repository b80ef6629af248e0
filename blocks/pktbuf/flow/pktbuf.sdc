# pktbuf constraints; pktbuf_mode is flow (both mux inputs), func or div
set clk_period 6.4
# The drop's egress period is set by pktbuf_drop.sdc in sign-off and the tool, and by PKTBUF_EG_PERIOD in the
# flow, which copies this file alone into its results
if {![info exists eg_period]} {
  set eg_period [expr {[info exists ::env(PKTBUF_EG_PERIOD)] ? $::env(PKTBUF_EG_PERIOD) : 5.4}]
}
set reg_period [expr {2 * $clk_period}]
if {![info exists pktbuf_mode]} {
  set pktbuf_mode [expr {[info exists ::env(PKTBUF_MODE)] ? $::env(PKTBUF_MODE) : "flow"}]
}
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_in -period $clk_period [get_ports clk_in]
create_clock -name clk_eg -period $eg_period [get_ports clk_eg]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# The divided clock is defined on the gate after the divider flop, since one on the flop's own output stops
# the tree builder.
create_generated_clock -name clk_div -source [get_ports clk_in] -divide_by 2 [get_pins u_eg_div_buf/X]

set_clock_uncertainty -setup 0.10 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Egress clock select
# The flow sees both mux inputs, so that its repair covers both modes. Each sign-off mode holds the select.
switch $pktbuf_mode {
  func { set_case_analysis 0 [get_ports eg_clk_sel] }
  div  { set_case_analysis 1 [get_ports eg_clk_sel] }
}
if {$pktbuf_mode eq "flow"} {
  # clk_eg and clk_div never reach the egress registers together: the mux passes one of them
  set_clock_groups -logically_exclusive -group clk_eg -group clk_div
}

# Derates and limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Ingress ports and eg_phase
set ingress_inputs [get_ports {in_valid* in_sop* in_eop* in_data*}]
set ingress_outputs [get_ports {in_ready* eg_phase}]
set clock_words [at_mean_arrival clk_in]
set_input_delay {*}$clock_words -max [expr {0.30 * $clk_period}] $ingress_inputs
set_input_delay {*}$clock_words -min 0.0 $ingress_inputs
set_output_delay {*}$clock_words -max [expr {0.30 * $clk_period}] $ingress_outputs
set_output_delay {*}$clock_words -min 0.0 $ingress_outputs

# Egress ports, on whichever clock the mux passes
set egress_inputs [get_ports {out_ready*}]
set egress_outputs [get_ports {out_valid* out_sop* out_eop* out_err* out_data*}]
set egress_clocks [dict get {flow {clk_eg clk_div} func {clk_eg} div {clk_div}} $pktbuf_mode]
# In mode 2 the partner is on clk_in. It samples an output one clk_in period after the divided edge that
# launched it, and drives an input one clk_in period before the divided edge that takes it, each with 30% of
# clk_in's period. Against clk_div that is a delay of 12.8 - 0.7 * 6.4 = 8.32 ns. Outputs add the divider's
# insertion delay (clk_div's mean arrival behind clk_in's at the worst corner, zero before the tree), because
# the partner's edge comes that much earlier. Inputs keep 8.32 ns and give up the same amount, which is slack.
proc divider_insertion {} {
  set divided [lindex [::clock_arrival::measure clk_div] 2]
  set source [lindex [::clock_arrival::measure clk_in] 2]
  set worst 0.0
  dict for {corner time} $divided {
    if {[dict exists $source $corner]} {
      set worst [expr {max($worst, [sta::time_sta_ui [expr {$time - [dict get $source $corner]}]])}]
    }
  }
  return $worst
}
set first 1
foreach clock $egress_clocks {
  set add [expr {$first ? {} : {-add_delay}}]
  set clock_words [at_mean_arrival $clock]
  if {$clock eq "clk_div"} {
    set input_budget [expr {2 * $clk_period - 0.70 * $clk_period}]
    set output_budget [expr {$input_budget + [divider_insertion]}]
  } else {
    set input_budget [expr {0.30 * [get_property [get_clocks $clock] period]}]
    set output_budget $input_budget
  }
  set_input_delay {*}$clock_words -max $input_budget {*}$add $egress_inputs
  set_input_delay {*}$clock_words -min 0.0 -add_delay $egress_inputs
  set_output_delay {*}$clock_words -max $output_budget {*}$add $egress_outputs
  set_output_delay {*}$clock_words -min 0.0 -add_delay $egress_outputs
  set first 0
}

# Register bus
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set clock_words [at_mean_arrival clk_reg]
set_input_delay {*}$clock_words -max [expr {0.30 * $reg_period}] $reg_inputs
set_input_delay {*}$clock_words -min 0.0 $reg_inputs
set_output_delay {*}$clock_words -max [expr {0.30 * $reg_period}] $reg_outputs
set_output_delay {*}$clock_words -min 0.0 $reg_outputs

# Clock domain crossings
# Every crossing goes through a synchroniser, a Gray-coded FIFO pointer or a held handshake bus, so each
# path between two clocks is bounded by the faster clock's period, and never by more than clk_in's, and has
# no hold check.
set domains [concat clk_in $egress_clocks clk_reg]
foreach from $domains {
  foreach to $domains {
    if {$from eq $to || ("$from $to" in {"clk_eg clk_div" "clk_div clk_eg"})} continue
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period], $clk_period)}]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Asynchronous resets
# Each reset is released through a two-flop synchroniser inside its domain, so the port only needs a bound.
set reset_ports [get_ports {rst_in_n rst_eg_n rst_reg_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
