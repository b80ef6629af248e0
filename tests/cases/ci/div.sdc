# pktbuf div mode for CI, with a tighter slew limit and a shorter setup window on the divided clock
source [file join [file dirname [file normalize [info script]]] ../../../blocks/pktbuf/flow/pktbuf_div.sdc]

# Slew limit
set_max_transition 0.38 [current_design]

# Egress setup window
# At 12.8 ns the egress logic has no setup miss. A setup uncertainty of 6.0 ns within the divided clock leaves
# out_ready's paths into the egress registers about 0.3 ns short (32 endpoints, -4.2 ns of TNS on the reduced
# start), so that setup repair works in div mode too.
set_clock_uncertainty -setup 6.0 -from [get_clocks clk_div] -to [get_clocks clk_div]
