# CI's tool round on tightened constraints

The reduced start has 2 load misses, 7 hold misses and no slew miss, so a CI round on the block's own constraints
exercised little of the electrical repair. CI now runs the tool on `tests/cases/ci/eco_reduced.toml`, whose SDCs
source the block's and add a slew limit of 0.38 ns in both modes and a setup uncertainty of 6.0 ns within
`clk_div` in div mode. Sign-off still judges the result on the block's constraints. This record is the first
clean-checkout CI run on them, at commit aeae574 (tool as at 556b041), on the start rebuilt by CI (inputs hash
`5201e644...`, the same figures as `runs/pktbuf-baseline.md`).

## Result

The round took 371 s (electrical 91 s, setup 101 s, route 161 s with 0 markers) on a machine shared with other
full-size work. It kept 176 edits: 64 cells added, 105 resized and 7 removed, for 0.75% of cell area. The
tool's own figures on CI's constraints:

| view | figure | start | after round 1 |
|---|---|---|---|
| func_slow, div_slow | slew pins over 0.38 ns | 403 | 22 |
| func_slow, div_slow | load pins | 2 | 1 |
| func_fast, div_fast | load pins | 0 | 1 |
| func_slow | setup WNS / TNS | -0.157 / -1.80 ns | -0.056 / -0.081 ns |
| div_slow | setup WNS / TNS | -0.283 / -4.24 ns | 0 / 0 |
| all | hold endpoints | 1 (slow), 6 (fast) | 0 |

Sign-off on the block's constraints, with `scripts/view_figures.py` on its SPEF, gives zero slew and hold misses in
every view, func TNS cut by 95.5% and no WNS worse, but one load miss in every view:

    fail capacitance/func/slow_1p08V_125C 1 pins over; worst u_port[0].u_core.u_desc_sram/A_DOUT[18] 109.3 fF (at most 64)
    fail capacitance/func/fast_1p32V_m40C 1 pins over; worst u_port[0].u_core.u_desc_sram/A_DOUT[18] 86.67 fF (at most 64)
    FAIL: 8 bars missed or not judged

## Cause

The pin was within its limit at the start. For a slew miss at the descriptor flop that the SRAM output drives,
round 1 inserted `isonzo_1_48` (`sg13g2_buf_1` at 144.48, 170.10) in front of the flop's D input, and its estimate
kept the SRAM output under the 0.9 load guard. After the reroute the output's net came out at 109 fF. This is the
known light estimate of SRAM read-output nets in round 1, which a second round repairs on the full block. With one
round in CI nothing is left to repair it, so `make test` fails at sign-off's timing group on the result, at
`scripts/check_bars.py` and at `test_electrical_violations_do_not_grow`. No fix has been made. The constraints were
not eased to avoid the miss.

A second round would not clear it either. The same inputs with `--rounds 2` (434 s, outside CI) kept the miss,
because round 2's buffer in front of the SRAM output cost setup on the SRAM read path and was refused:

    func_slow  max_capacitance  u_port\[0\].u_core.u_desc_sram/A_DOUT[18]  0.1093  0.064  fix rejected: setup: div_slow WNS 0.000 to -0.039; setup: slow TNS cost 0.078 ns over the allowance of 0.060 ns
    func_fast  hold             u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[4]  -0.007268  0  hold slack -0.007 ns at the extraction after the last round, whose estimates met it; no round was left to repair it

Round 2 also left a new fast-corner hold miss of 7 ps at an SRAM address input. Neither round considered taking
out its own buffer `isonzo_1_48`, which caused the load.

## What was not checked

No stock buffer tree was rebuilt, since the tool has no rebuild yet: the leaf nets of the core and egress reset
trees were repaired net by net. The 22 slew pins left at 0.38 ns are not a bar, because the block's limit is
1.0 ns, where none is left. DRC, layout and logic groups are not run in CI.
