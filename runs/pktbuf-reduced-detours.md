# Detours on CI's block: capacity model, retries and undo

CI's run on the reduced start of the drop's RTL (`tests/cases/ci/eco_reduced.toml`, two rounds, 4 cores, routing
at 12 threads) was made twice on one freshly built start: with the code at 77c39eb, before the routing step
changed, and with the code at 861662b. Both rounds planned the same 265 change-list lines in round 1, so the
difference in round 1 lies in the routing step alone.

Before, the region adjustments came from the start's whole measured use, so the nets that the round rebuilt were
routed through gcells that still counted the nets they replaced, and `_0843_` got a 2,009 um guide for a pin
spread of 216 um. With the capacity model the first global route of round 1 left 18 detours. Six were caused by
the round, and each was retried once with its box freed of the measured use. No gcell in their boxes lay at the
congestion limit on the wire map (the highest vertical ratio along `net2780` was 0.62), so no untouched net was
routed along, and the six came back at 180 to 374 um. The detour that forced them was the global router's own
view of the column under the SRAM, not the measured wires:

```
isonzo: round1: 18 detours in the first global route among 300 nets, 6 of them caused by the round
isonzo: round1: 0 caused detours after 6 retries
isonzo: round 1: 13 detours among 300 rerouted nets, the worst out_data[30] with a guide of 655 um against a pin spread of 182 um
```

The 13 left are output ports above the SRAM and two input-side ports (`eg_phase`, `in_ready`), whose start routes
were 453 to 576 um long already. They are inherent and are only reported. No undo was needed in either round,
so the undo path ran only in the checks below.

| figure | 77c39eb | 861662b |
|---|---|---|
| round 1, detours of the first global route | 23 | 18 (6 caused) |
| round 1, retries | none | 6, guides 1,562, 1,368, 799, 770, 684 and 497 um down to 209, 374, 194, 180, 151 and 151 um |
| round 1, detours of the final route | 23 | 13, none caused |
| `_0843_` guide (pin spread 216 um, planned 232 um) | 2,009 um | 245 um |
| round 1, planned nets beyond the threshold over their planned length | 9 (measured on the old routes of the same edits) | 0 of 195 |
| round 1, slew misses at the extraction (func_slow, div_slow) | 35, 35 | 13, 13 |
| round 2, detours (all inherent) | 7 | 3 |
| round 2, route step / whole round | 68 s / 83 s | 58 s / 72 s |
| round 1, route step / whole round | 78 s / 167 s | 151 s / 240 s |
| run | 256 s | 318 s |
| returned round | 2, no electrical or hold miss | 2, no electrical or hold miss |
| func_slow setup WNS / TNS of the result (start -0.108 / -0.52 ns) | -0.008 / -0.010 ns | -0.030 / -0.065 ns |
| area growth | 0.98% | 1.00% |

Round 2 is still needed. It kept 14 electrical fixes, seven of them upsizes of the output buffers of ports above
the SRAM (the old round 2 kept 19, four of them on the same kind of port). The detoured nets
that the old round 2 had to repair (`_0843_` with two buffers, `net2779`, `net2780`, `net2783`, `isonzo_net_1_30`,
`isonzo_net_1_34`) needed nothing.

Round 1's routing step took 73 s longer. The two net lists and two probes cost 12 s, and the final session's
detailed route met three antenna violations that the old route did not, so the antenna repair and its detailed
route added 52 s. A least-squares fit through this run's two rounds (300 nets in 151 s, 35 in 58 s) gives 46 s
plus 0.35 s a net, which the antenna repair dominates and which is no basis for a cap; the specification's cap
stays on run L's fit until a full run with rebuilds is measured.

`make replay-check` passed: the replay routed both rounds from the change list with its six retry lines and
agreed with the run. The run was made again at 296f2a7, after the session's small refactors, and wrote the
same change list byte for byte (round 1 routed in 142 s, the run 296 s); its replay (204 s) agreed as well. A replay of round 1 with undo lines added for the delay cell `isonzo_1_40` took the five
other delay cells at the same SRAM's address pins with it (they name the same macro instance), left all six out
of the netlist (133 delay cells to 127) and left `net2780` out of the destroyed nets, with no router marker. It
met no antenna violation, so the placement blockages over reserved sites were not exercised, nor was an undo on
router markers.

The new integration check (`test_no_planned_net_is_routed_as_a_detour` in `tests/integration/test_flow.py`)
passes on this run. On the old run it fails because the old code writes no `lengths.json`; taken on the old
round 1 routes with the same planned lengths, 9 nets lie beyond the threshold. Sign-off was not run on either
result.
