# hdrparse: the supported clock range and the double receive reset

hdrparse's FIFO empties both sides after a reset of either through a flush handshake whose flops each side's own
reset clears. A receive reset that comes just after the write side has dropped the request of an earlier flush
raises the request again and clears the acknowledge synchronizer. If the output side saw the drop only just
before the second reset and its clock is slow enough, the acknowledge of the earlier flush is still high when the
write side first samples it after the release. The write side takes it for the new one, lets go, pushes the next
frame's metadata word, and is cleared again when the output side sees the new request, so that word never
leaves.

We kept the RTL and gave the block a supported range instead (`doc/hdrparse.rst`, Clocks and modes): in mode 1
the period of `clk_out` must be more than half and less than twice that of `clk_rx`. The reasoning, for a receive
reset: the write side's first sample of the acknowledge after the second reset comes at the third `clk_rx` edge
after the release (two edges in the reset synchronizer, one in the meta flop), so at least two `clk_rx` periods
after the reset began. A stale acknowledge at that sample needs the output edge that saw the drop to lie before
the reset and less than one `clk_out` period before the sample, which needs `clk_out`'s period above twice
`clk_rx`'s. An output reset is the mirror image. In mode 2 the output edges lie on `clk_rx` edges, which leaves a
full `clk_rx` period of margin. This is a hand argument, not a proof run by a tool.

## The bench

Every run now fails at its start if its mode-1 clocks, at the ends of the drift, fall outside the range. On a bad
input:

    Vhdrparse_tb +test=double_reset +seed=10 +period_ns=5.7 +out_period_ns=22.8
    BENCH FAIL clk_out period of 22.800 ns is outside the range of mode 1 for clk_rx at 5.700 ns: it must be more than 2.850 and less than 11.400 ns (test double_reset, time 1000)

The ends are excluded (11.4 and 2.85 ns fail, 11.39 and 2.86 ns pass). Every existing run lies inside the range;
the drifting ones span 4.557 to 6.843 ns.

The new run `double_reset` sweeps the second reset of either domain in eighths of a `clk_rx` cycle through the end
of the first reset's flush, with a two-beat frame after it whose word must leave and nothing else. It covers the
rated clocks, `clk_out` at 1.9 and 0.55 times `clk_rx`'s period and mode 2, 811 points, and passes in both
configurations with 0 misses (also with seeds 20 to 29). All ten runs pass in both configurations, and sign-off's
design and bench checks pass on both (`--only design,bench`, 8 runs).

With the range check removed in a copy outside the repository, the same sweep at `clk_out` = 4 x `clk_rx` (5.7 and
22.8 ns) loses the word at 6 points, all receive resets:

    BENCH FAIL 6 of 1027 double-reset points missed

Receive-reset misses of that copy by the ratio of the periods, one clock phase each:

| `clk_out` / `clk_rx` | 2.1 | 2.5 | 3.0 | 3.2 | 3.5 | 3.8 | 4.0 | 5.0 | 6.0 |
|---|---|---|---|---|---|---|---|---|---|
| points missed | 0 | 0 | 2 | 1 | 0 | 7 | 6 | 16 | 16 |

A ratio above 2 without a miss here is not shown to be safe, since only one phase was tried.

## Not shown

The mirrored case, a second output reset near the end of an output-side flush, never lost a word at any ratio
tried (`clk_out` from 0.475 to 2.5 ns against 5.7 ns), so that half of the run is not seen to catch anything. The
write side is free for only about one `clk_rx` cycle between the two flushes there, and the earliest word that the
sweep can offer comes later. Gate simulation, coverage and mutants were not run on the new run.
