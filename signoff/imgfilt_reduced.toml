include = "signoff/imgfilt.limits.toml"
design = "blocks/imgfilt/design_reduced.json"

[vars]
layout = "build/imgfilt/reduced/start/6_final"
synth = "build/imgfilt/reduced/start/1_2_yosys.v"
start = "build/imgfilt/reduced/start/6_final.odb"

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
sdc = ["blocks/imgfilt/flow/imgfilt_func.sdc"]

[[mode]]
name = "bypass"
sdc = ["blocks/imgfilt/flow/imgfilt_bypass.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Clock-domain crossings, as in the specification's table
[[crossing]]
scheme = "reset"
from = ["rst_px_n", "rst_reg_n"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request", "u_regs.disable_request", "u_regs.reset_check", "u_px_control.commit_ack",
        "u_px_control.disable_ack", "u_px_control.requests_idle"]
reason = "four-phase handshakes of the coefficient commit, of each lane's disable and of the check after a register reset that holds both, two flops each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_px_control.lane_active"]
reason = "lane state read back in STATUS, two flops into the register domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_coef", "u_regs.shadow_gain"]
reason = "the shadow set is written only while no commit is pending, and taken by clk_px on the synchronized commit request"
