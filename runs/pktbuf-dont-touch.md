# pktbuf: dont_touch lists and the hold record between corners

Both pktbuf run configurations now list what a block owner would keep as built: the reset synchronisers, the
request and Gray pointer synchronisers with the nets between their flops, and the egress clock divider, its phase
flop and the clock mux with their nets. On the full start the stock hold repair had put a delay cell between the
two flops of four synchronisers, so those cells and their output nets are listed too. The runs below were made
with the tool at commit 920cffb, which also writes the hold planner's choices and every trial's refusals to the
decisions log as structured lines.

## Full start

`isonzo run blocks/pktbuf/eco_full.toml` took two rounds in 2,224 s on a shared machine (load average about 40 on
15 cores). Its change list is byte for byte the one of run J (runs/pktbuf-eco-3.md), so the figures are run J's.
The tool's own figures after its last extraction:

| view | figure | start | result |
|---|---|---|---|
| func_slow | max slew / max capacitance / hold endpoints | 77 / 10 / 47 | 0 / 0 / 0 |
| func_slow | setup WNS / TNS (ns) | -0.285 / -11.75 | -0.207 / -4.23 |
| func_fast | max capacitance / hold endpoints | 2 / 94 | 0 / 0 |
| div_slow | max slew / max capacitance / hold endpoints | 77 / 10 / 47 | 0 / 0 / 0 |
| div_slow | setup WNS / TNS (ns) | -0.250 / -1.20 | -0.042 / -0.156 |
| div_fast | max capacitance / hold endpoints | 2 / 94 | 0 / 0 |
| all | cell area (um2) | 698,524 | 702,492 (+0.57%) |

`scripts/dont_touch_check.py` finds every listed object unchanged in the result, and in run J's result as well:

    dont_touch check passed: 96 cells and 55 nets listed, 0 differences or empty patterns

No violation was left on a listed object. The 70 endpoints left are setup endpoints with `not_converged`.

`scripts/hold_conflicts.py` on the run folder:

| kind | div | func |
|---|---|---|
| hold trials undone for slow-corner setup | 0 | 0 |
| hold pins passed over for slow-corner setup room | 3 | 3 |
| hold fixes kept upstream of a pin without setup room | 3 | 3 |
| electrical fixes kept with companion delay cells | 1 | 1 |
| setup moves undone for opening hold | 0 | 0 |
| hold_setup_conflict left in the report | 0 | 0 |

The three upstream fixes are on the address inputs of one descriptor SRAM, whose paths start in the ingress
domain, so both modes see the same room. `u_port[1].u_core.u_desc_sram/A_ADDR[2]` was at -0.290 ns of hold and
needed 0.350 ns. Its own pin had 0.586 ns of setup room at both slow views against 0.867 ns for the cells, so two
`sg13g2_dlygate4sd2_1` went one stage up, in front of `_42386_/B`:

    u_port[1].u_core.tail[37]$_DFFE_PN0P_/Q -> _42385_/A2 -> _42385_/Y -> _42386_/B -> _42386_/Y -> .../A_ADDR[2]

`A_ADDR[1]` took a cell two stages up in the first pass and another three stages up in the second. The electrical
fix of `net18664` opened hold at `u_port[3].u_core.u_data_bank[1].u_sram/A_DIN[12]` in all four views, and kept a
`sg13g2_dlygate4sd2_1` at that pin in the same trial. No hold trial was undone for setup, no setup move for hold,
and no hold and setup conflict was left.

The same script on run J's folder reads its plain log: one electrical trial kept with companion cells, whose mode
the log does not give, and none of the other kinds that a plain log records. The pins passed over and the fixes
placed upstream cannot be told from it.

## Reduced start

One round (`--rounds 1`) took 349 s. The listed 44 cells and 27 nets are unchanged, and none of the six kinds
occurred: every hold fix went in at its endpoint.

## Not run

Sign-off's groups, the replay and the DRC were not run on these results. The byte-identical change list stands in
for them on the full start only as far as run J's judgement goes.
