include = "signoff/pktbuf.limits.toml"
design = "blocks/pktbuf/design.json"

[vars]
layout = "build/pktbuf/full/start/6_final"
synth = "build/pktbuf/full/start/1_2_yosys.v"
start = "build/pktbuf/full/start/6_final.odb"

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
sdc = ["blocks/pktbuf/flow/pktbuf_func.sdc"]

[[mode]]
name = "div"
sdc = ["blocks/pktbuf/flow/pktbuf_div.sdc"]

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
