# pktbuf div mode for CI, with a tighter slew limit and a shorter setup window on the divided clock
source [file join [file dirname [file normalize [info script]]] ../../../blocks/pktbuf/flow/pktbuf_div.sdc]

# Slew limit
set_max_transition 0.38 [current_design]

# Egress setup window
# At 12.8 ns the egress logic has no setup miss. A setup uncertainty of 1.2 ns within the divided clock leaves
# out_ready's paths into the egress registers up to 0.36 ns short (16 endpoints, -1.98 ns of TNS at the slow
# corner of the reduced start), so that setup repair works in div mode too. out_ready's budget is 8.32 ns of
# clk_div's 12.8, so the window is far narrower than the uncertainty alone suggests.
set_clock_uncertainty -setup 1.2 -from [get_clocks clk_div] -to [get_clocks clk_div]
