# imgfilt limits from doc/imgfilt.rst
kind = "block"
kit = "ihp-sg13g2"
cells = 77000

[timing]
max_delay_ns = 6.4
max_slew_ns = 1.0
max_fanout = 8

[[timing.clock]]
name = "clk_reg"
period_ns = 12.8
uncertainty_ns = [0.05, 0.10]

[[timing.clock]]
name = "*"
period_ns = 6.4
uncertainty_ns = [0.05, 0.10]

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10
