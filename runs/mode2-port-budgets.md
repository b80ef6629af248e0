# Mode-2 port budgets on the partner's clk_in edges

In mode 2 the partner of pktbuf's egress ports and of hdrparse's metadata port and register bus runs on clk_in
(clk_rx). The SDCs gave those ports 30% of clk_div's period from clk_div's own mean arrival, so a path inside the
block was allowed 12.8 - 3.84 = 8.96 ns (pktbuf) and 11.4 - 3.42 = 7.98 ns (hdrparse) where the interface leaves
4.48 and 3.99 ns, less the divider's insertion delay.

The SDCs now set, against clk_div, 12.8 - 0.7 x 6.4 = 8.32 ns (hdrparse: 11.4 - 0.7 x 5.7 = 7.41 ns) on inputs and
outputs, and add to the outputs the insertion delay: clk_div's mean arrival at its registers minus clk_in's, at the
worst corner of the session, zero before the tree. The inputs keep 8.32 ns, which is conservative by the same
amount, since the divided capture edge arrives that much later than the partner's launch edge. Sign-off's limits
hold the SDCs to 8.32 and 7.41 ns with `[[timing.port]]` rows for the div mode (`signoff/pktbuf.limits.toml`,
`pktbuf_drop.limits.toml`, `hdrparse.limits.toml`); hdrparse names its ports one by one, since `out_phase` is on
clk_rx.

## Check on the reduced starts

Both reduced starts were built from main at 64a8fc3 with the old SDCs (the flow's copy), and sign-off's timing
group was run on them with the new and the old SDC. Each run had its own folder.

| start | SDC | sdc check | div output delay set at the slow corner | setup/div |
|---|---|---|---|---|
| pktbuf reduced | old | fail: `output_delay/div: out_data[0], ... and 33 more: [0, 3.84] ns ... (max at least 8.32)`, and `input_delay/div` on out_ready | 3.84 ns | not run |
| pktbuf reduced | new | pass, 24 of 24 | 9.805 ns (insertion 1.485 ns); 8.932 at fast, 9.250 at typical | pass |
| hdrparse reduced | old | fail: `output_delay/div: out_class[0], ... and 218 more: [0, 3.42] ns ... (max at least 7.41)`, and `input_delay/div` on 43 inputs | 3.42 ns | not run |
| hdrparse reduced | new | pass, 23 of 23 | 9.277 ns (insertion 1.867 ns); 8.187 at fast | pass; the one div miss is the func path `u_parser.s1_ipv4` to `u_parser.s2_l4[2][1]`, -0.183 ns |

The full starts' div views on the corrected budgets are in the frozen-start records.
