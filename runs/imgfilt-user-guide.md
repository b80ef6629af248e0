# imgfilt: where the user guide fell short of a new user

`blocks/imgfilt/eco_full.toml` was written from `doc/user_guide.rst` alone, with imgfilt's own documents (its
specification, flow settings, SDCs, the Makefile's `baseline` and `eco` targets, the kit and the flow platform), and
without the tool's source, its tests, the other blocks' run configurations, the specification of the tool or the
records in `runs/`. Writing it took about 20 minutes, 5 of them on the guide. The points below are where the guide
was unclear, silent, contradictory or wrong, with the guide's section and the choice that went into the
configuration. None of them is fixed in the guide before the held-out run.

| # | guide section | what was missing | choice |
|---|---|---|---|
| 1 | Run configuration | no complete example of its own; the guide sends the reader to `blocks/pktbuf/eco_reduced.toml` | built from the key table alone |
| 2 | Run configuration | the TOML type of list-valued keys (`liberty`, `sdc`, `[dont_touch]`, `dont_use`, `macro_closed_layers`) and the form of `layer_adjustments` ("Metal2 0.65, Metal3 0.5, ...") | arrays of strings, `sdc` as one string, `layer_adjustments` as an inline table by layer |
| 3 | Run configuration, Installing | which Liberty files: the flow platform's standard-cell copies differ from the kit's from line 21, and the kit's SRAM fast view is at -55 C against the cells' -40 C | the files that the flow used |
| 4 | Run configuration (`capacitance_scale`) | where 1.12 and 0.88 come from, and whether they carry over to another block | 1.12 and 0.88, since kit, rules and sign-off are pktbuf's |
| 5 | Run configuration (`[extraction] rules`) | whether the rules must match the flow's or sign-off's | the default, which is byte-identical to the flow's file |
| 6 | Quick start, Preparing the inputs | `make baseline` is said to reach extraction, but the start folder has no SPEF | no `spef`, so the tool extracts the start itself, as the guide allows |
| 7 | Run configuration (`[route]`) | whether to follow the flow's top routing layer when it is not Metal5, and how a layer above Metal5 is adjusted or measured | `max_layer = "TopMetal1"` and the flow's five adjustments |
| 8 | Run configuration (`macro_closed_layers`, `macro_pin_margin_um`) | whether the closure is the global-route region adjustment, the detailed-route obstruction or both; the margin for a macro with pins on one edge only; that the wire map does not count the closure (only in Known limits) | Metal2 to Metal4 and 3.0 um |
| 9 | Run configuration (`max_passes`) | whether to repeat the flow's `DETAILED_ROUTE_END_ITERATION` (40) | left out, the router's own limit |
| 10 | Cores and threads | whether a new block should take 12 route threads | 12, written out |
| 11 | dont_touch | how names are spelled: the guide's example is the database form, the netlist escapes and the timer backslashes brackets; whether a pattern counts as a path for `$NAME` expansion | the database form, no `$` in any pattern |
| 12 | What it changes, dont_touch, Buffer trees | what a dont_touch cell protects beyond itself (its output net, a tree below it); a reset synchronizer's output flop drives a whole reset tree | both flops of each reset synchronizer as cells, their output nets left open |
| 13 | dont_touch | nets between synchronizer flops that synthesis names anonymously (9 of 16 synchronizers) | only the seven nets with RTL names; the other nine rest on their flops |
| 14 | dont_touch, What it changes | clock gates are not mentioned: their output as a clock net, the gating check, resizing | the four lane clock gates as cells |
| 15 | Run configuration (`[cells] dont_use`) | whether to repeat the flow's `DONT_USE_CELLS`, which lists `sg13g2_lgcp_1`, a master the RTL instantiates | the flow's list without `sg13g2_lgcp_1` |
| 16 | Guard bands (`hold_ns`) | the default of 0.02 ns is below a band that the guide itself says failed (0.04 ns) | 0.06 ns |
| 17 | Room (`congestion_limit`) | how to choose it for a denser block (70% against 65%) | 1.0, after the guide's evidence that 0.90 refused repairs that routed clean |
| 18 | Room (`crowded_channel_um`) | how a channel's width is measured, and whether a macro-to-core-edge gap counts | the default of 60 |
| 19 | Buffer trees (`reroute_cap`, `min_leaves`) | no advice for another block | defaults |
| 20 | Budgets and round limits | no advice on `setup_trials` for deep adder paths rather than wide selects | every default kept |
| 21 | Preparing the inputs | a second mode set by a data strap, and SDCs that source another file | the sign-off mode files as they are |
| 22 | Critical sinks, Budgets | multicycle paths and the `set_max_delay` bounds between clocks | nothing to set |
| 23 | Run configuration (`[[corner]] name`) | whether corner names must match sign-off's and the bars script's | `slow` and `fast` |
| 24 | Makefile targets | the run configuration's file name (`eco_CONFIG.toml` is only in the Makefile); pointers to the specification, the README and other blocks' files that a new user of another block would not have | from the Makefile |

`python3 -m isonzo validate blocks/imgfilt/eco_full.toml` ran before the start existed and exited 2 with two errors,
the missing start database and netlist, and nothing else, so the TOML and its keys parsed. The checks that need an
OpenROAD session (Liberty coverage, the SDCs, layer names, the dont_touch patterns against the routed names) did not
run then. The dont_touch patterns were checked against the synthesized netlist only: 36 cells and 7 nets.
