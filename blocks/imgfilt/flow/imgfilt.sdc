# imgfilt constraints; imgfilt_mode is flow (strap free), func or bypass
set px_period 6.4
set reg_period [expr {2 * $px_period}]
if {![info exists imgfilt_mode]} {
  set imgfilt_mode [expr {[info exists ::env(IMGFILT_MODE)] ? $::env(IMGFILT_MODE) : "flow"}]
}
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_px -period $px_period [get_ports clk_px]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 0.10 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Bypass strap
# The flow times both positions of the gain stage's input mux, so that its repair covers both modes. Each
# sign-off mode holds the strap.
switch $imgfilt_mode {
  func   { set_case_analysis 0 [get_ports bypass] }
  bypass { set_case_analysis 1 [get_ports bypass] }
}

# Derates and limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Pixel ports
set px_inputs [get_ports {in_valid in_sof in_sol in_eof in_data*}]
if {$imgfilt_mode eq "flow"} {
  set px_inputs [concat $px_inputs [get_ports bypass]]
}
set px_outputs [get_ports {in_ready out_valid out_sof out_sol out_eof out_data*}]
set clock_words [at_mean_arrival clk_px]
set_input_delay {*}$clock_words -max [expr {0.30 * $px_period}] $px_inputs
set_input_delay {*}$clock_words -min 0.0 $px_inputs
set_output_delay {*}$clock_words -max [expr {0.30 * $px_period}] $px_outputs
set_output_delay {*}$clock_words -min 0.0 $px_outputs

# Register bus
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata*}]
set clock_words [at_mean_arrival clk_reg]
set_input_delay {*}$clock_words -max [expr {0.30 * $reg_period}] $reg_inputs
set_input_delay {*}$clock_words -min 0.0 $reg_inputs
set_output_delay {*}$clock_words -max [expr {0.30 * $reg_period}] $reg_outputs
set_output_delay {*}$clock_words -min 0.0 $reg_outputs

# Gain stage
# Each gain unit's launch and result registers load on the same edges, every second clk_px cycle, so the
# product has two cycles and the result register never samples it one cycle after a launch.
set gain_launch [get_cells -hierarchical {*gain_launch_sum* *gain_launch_gain*}]
set gain_result [get_cells -hierarchical {*gain_result*}]
set_multicycle_path -setup 2 -from $gain_launch -to $gain_result
set_multicycle_path -hold 1 -from $gain_launch -to $gain_result

# Clock domain crossings
# Every crossing goes through a synchronizer or a handshake-held register, so each path between the two
# clocks is bounded by clk_px's period and has no hold check.
foreach {from to} {clk_px clk_reg clk_reg clk_px} {
  set_max_delay $px_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Asynchronous resets
# Each reset is released through a two-flop synchronizer inside its domain, so the port only needs a bound.
set reset_ports [get_ports {rst_px_n rst_reg_n}]
set_max_delay $px_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
