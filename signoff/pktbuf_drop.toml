include = "signoff/pktbuf_drop.limits.toml"
design = "blocks/pktbuf/design_drop.json"

[vars]
layout = "build/pktbuf/drop/start/6_final"
synth = "build/pktbuf/drop/start/1_2_yosys.v"
start = "build/pktbuf/drop/start/6_final.odb"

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
sdc = ["blocks/pktbuf/flow/pktbuf_drop_func.sdc"]

[[mode]]
name = "div"
sdc = ["blocks/pktbuf/flow/pktbuf_drop_div.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "registers and counters read back at most 16 bits, zero-extended to the 32-bit bus"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register writes carry 16 bits, and bits 6 and 7 lie between a queue's 6-bit quantum and its strict-priority bit 8"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_in_n", "rst_eg_n", "rst_reg_n"]
to = ["u_core_reset.*", "u_divider_reset.*", "u_egress_reset.*", "u_reg_reset.*", "u_core_handshake_reset.*", "u_egress_handshake_reset.*", "u_reg_core_handshake_reset.*", "u_reg_egress_handshake_reset.*", "u_core_flush_handshake_reset.*", "u_egress_flush_handshake_reset.*", "u_core_status.stage*", "u_egress_status.stage*"]
reason = "the raw resets clear only two-flop reset synchronisers, among them those of the register and FIFO flush handshakes, which a pair of resets clears on each side's clock; the status synchronisers sample rst_in_n and rst_eg_n as data through two flops on clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_port[*].u_fifo.write_gray", "u_port[*].u_fifo.read_gray"]
gated_by = ["u_port[*].u_fifo.read_notice_seen", "u_port[*].u_fifo.read_request_seen", "u_port[*].u_fifo.write_ack", "u_port[*].u_fifo.write_notice_seen", "u_port[*].u_fifo.write_request_seen", "u_port[*].u_fifo.read_ack"]
reason = "Gray-coded FIFO pointers, two flops each way, cleared on the reader's clock while its side of a flush is held"

[[crossing]]
scheme = "synchroniser"
from = ["u_port[*].u_fifo.write_notice", "u_port[*].u_fifo.write_request", "u_port[*].u_fifo.write_request_done", "u_port[*].u_fifo.read_notice", "u_port[*].u_fifo.read_request", "u_port[*].u_fifo.read_request_seen"]
reason = "flush handshake of each FIFO: each side's reset notice and request and the other side's acknowledge, two flops each"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_config_request", "u_regs.egress_config_request", "u_regs.core_read_request", "u_regs.egress_read_request", "u_core_config.ack", "u_egress_config.ack", "u_core_counters.ack", "u_egress_counters.ack"]
reason = "four-phase request and acknowledge between the register bus and the core and egress domains"

[[crossing]]
scheme = "qualified"
from = ["u_port[*].u_fifo.entries"]
reason = "FIFO words, written before the write pointer that exposes them and read behind the synchronised pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_config_bus", "u_regs.core_read_index", "u_regs.egress_read_index"]
reason = "held by the register domain while its request is raised, and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.egress_config_bus"]
to = ["u_egress_config.config_out"]
reason = "the egress copy's own register, loaded only as a copy starts, so held while its request is raised, and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_counters.data", "u_egress_counters.data"]
reason = "held from before the acknowledge until the next request, and taken on the synchronised acknowledge"
