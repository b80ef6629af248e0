# hdrparse limits from doc/hdrparse.rst
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[timing]
max_delay_ns = 5.7
max_slew_ns = 1.0
max_fanout = 8

[[timing.clock]]
name = "clk_div"
period_ns = 11.4
uncertainty_ns = [0.05, 0.10]

[[timing.clock]]
name = "*"
period_ns = 5.7
uncertainty_ns = [0.05, 0.10]

# In mode 2 the metadata port and the register bus are timed against clk_div on the clk_rx edges of the partner:
# 11.4 - 0.7 * 5.7 ns. out_phase is on clk_rx, so the ports are named one by one.
[[timing.port]]
name = "out_ready"
modes = ["div"]
input_ns = [0, 7.41]
output_ns = [0, 7.41]

[[timing.port]]
name = "out_valid"
modes = ["div"]
input_ns = [0, 7.41]
output_ns = [0, 7.41]

[[timing.port]]
name = "out_meta*"
modes = ["div"]
input_ns = [0, 7.41]
output_ns = [0, 7.41]

[[timing.port]]
name = "out_class*"
modes = ["div"]
input_ns = [0, 7.41]
output_ns = [0, 7.41]

[[timing.port]]
name = "out_hit"
modes = ["div"]
input_ns = [0, 7.41]
output_ns = [0, 7.41]

[[timing.port]]
name = "out_rule*"
modes = ["div"]
input_ns = [0, 7.41]
output_ns = [0, 7.41]

[[timing.port]]
name = "reg_*"
modes = ["div"]
input_ns = [0, 7.41]
output_ns = [0, 7.41]

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10
