include = "signoff/pktbuf.limits.toml"
design = "blocks/pktbuf/design.json"

[vars]
layout = "build/pktbuf/full/start/6_final"
synth = "build/pktbuf/full/start/1_2_yosys.v"

[files]
synth = "$synth"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["blocks/pktbuf/flow/pktbuf_func.sdc"]

[[mode]]
name = "div"
sdc = ["blocks/pktbuf/flow/pktbuf_div.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
