# pktbuf limits from doc/pktbuf.rst
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[timing]
max_delay_ns = 6.4
max_slew_ns = 1.0
max_fanout = 8

[[timing.clock]]
name = "clk_eg"
period_ns = 5.4
uncertainty_ns = [0.05, 0.10]

[[timing.clock]]
name = "clk_div"
period_ns = 12.8
uncertainty_ns = [0.05, 0.10]

[[timing.clock]]
name = "clk_reg"
period_ns = 12.8
uncertainty_ns = [0.05, 0.10]

[[timing.clock]]
name = "*"
period_ns = 6.4
uncertainty_ns = [0.05, 0.10]

# In mode 2 the egress ports are timed against clk_div on the clk_in edges of the partner: 12.8 - 0.7 * 6.4 ns
[[timing.port]]
name = "out_*"
modes = ["div"]
input_ns = [0, 8.32]
output_ns = [0, 8.32]

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10
