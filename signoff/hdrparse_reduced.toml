include = "signoff/hdrparse.limits.toml"
design = "blocks/hdrparse/design_reduced.json"

[vars]
layout = "build/hdrparse/reduced/start/6_final"
synth = "build/hdrparse/reduced/start/1_2_yosys.v"
start = "build/hdrparse/reduced/start/6_final.odb"

[files]
synth = "$synth"
odb = "$layout.odb"
gds = "$layout.gds"

# An ECO result keeps the start's logic, pins and outline
[frozen]
start = "$start"
keep = ["logic", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["blocks/hdrparse/flow/hdrparse_func.sdc"]

[[mode]]
name = "div"
sdc = ["blocks/hdrparse/flow/hdrparse_div.sdc"]

# Clock-domain crossings, as in the specification's table
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
gated_by = ["u_fifo.read_request_seen", "u_fifo.write_ack", "u_fifo.write_request_seen", "u_fifo.read_ack"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchroniser that its side clears on its own clock while the flush flags hold it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_request", "u_fifo.read_request", "u_fifo.write_request_seen", "u_fifo.read_request_seen"]
reason = "FIFO flush flags: each side's request, and the other side's synchronised copy of it returned as the acknowledge, one flag into each two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
reason = "FIFO entries, written before the write pointer that exposes them"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n", "rst_out_n"]
to = ["u_rx_reset.*", "u_divider_reset.*", "u_out_reset.*", "u_rx_status.*"]
reason = "asynchronous resets, each asserted at once and released through a two-flop reset synchroniser; no other register takes a reset port, and u_rx_status feeds STATUS through two more flops of the output clock"

[[crossing]]
scheme = "static"
from = ["out_clk_sel"]
reason = "clock select, held steady while either domain is out of reset"

[[allow]]
what = "constant_output"
names = ["out_rule[1]", "out_rule[2]", "out_rule[3]"]
reason = "out_rule is four bits wide for up to 16 rules, and the rule numbers of this configuration need fewer"

[[allow]]
what = "constant_output"
names = ["out_meta[16]", "out_meta[17]", "out_meta[21]", "out_meta[22]", "out_meta[23]", "out_meta[24]", "out_meta[25]", "out_meta[31]", "out_meta[32]", "out_meta[33]"]
reason = "the offsets are 8-bit fields, but the L3 offset is 14, 18 or 22 and every header length is a multiple of 4, so the offsets are even with bit 1 set, the L3 offset stays below 32 and the L4 offset below 128"
