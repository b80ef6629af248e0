# Correlation: isonzo's extraction and timing against sign-off's

`isonzo time` extracts the start itself (OpenRCX with IHP_rcx_patterns.rules, capacitance scaled 1.12 at the slow
corner and 0.88 at the fast one) and times every view in its own view servers. The same start was judged by
sign-off's timing group, whose SPEF fed `scripts/view_figures.py`. Both runs read the same database.

## First run: the kit's Liberty

The first configuration named the stdcell Liberty under `$PDK_ROOT/ihp-sg13g2/libs.ref`, revision 0.1.4. Sign-off
and the flow read the platform's copies under `$FLOW_HOME/platforms/ihp-sg13g2/lib`, revision 0.1.3, which differ
in 7,066 diff lines. On the reduced start:

| view | isonzo (kit Liberty) | sign-off |
|---|---|---|
| func_slow setup WNS | -0.994 ns | -0.797 ns |
| func_slow setup TNS | -20.54 ns | -14.00 ns |
| func_slow hold WNS | -0.079 ns | -0.051 ns |
| func_fast hold WNS | -0.054 ns | -0.038 ns |

Fix: the run configurations name the platform's copies, as sign-off does. The SRAM views stay the kit's, which
sign-off also reads.

## Second run: the same Liberty

| view | figure | isonzo | sign-off |
|---|---|---|---|
| func_slow | setup WNS / TNS | -0.797 / -14.00 ns | -0.797 / -14.00 ns |
| func_slow | hold WNS / TNS / count | -0.0505 / -0.0619 ns / 2 | -0.0505 / -0.0619 ns / 2 |
| func_fast | hold WNS / TNS / count | -0.0379 / -0.1292 ns / 7 | -0.0379 / -0.1292 ns / 7 |
| div_slow | hold WNS / count | -0.0505 ns / 2 | -0.0505 ns / 2 |
| func_slow, div_slow | max slew / max capacitance | 3 / 2 | 3 / 2 |

On the unedited start the two agree to the printed digit in every view, so the timer and extraction add no spread
of their own. The guard bands therefore only have to cover the tool's estimates of edited nets against the next
extraction. Positive setup slack is printed as 0 by the tool's summary, so it was not compared.

Not checked yet: the full-size start, and per-pin slews and slacks beyond the worst figures and counts.
