# CI's block routed at two thread counts

The tool ran twice on CI's reduced start, from commit 0f4fbe7 with its two rounds, once with the committed
`[route] threads = 12` (`tests/cases/ci/eco_reduced.toml`) and once with a copy that says 4, side by side on a
machine that was also building the three frozen starts (load average 15 to 20 on 15 cores):

    make eco CONFIG=reduced ECO_CONFIG=tests/cases/ci/eco_reduced.toml ECO=eco-t12
    make eco CONFIG=reduced ECO_CONFIG=tests/cases/ci/eco_reduced_t4.toml ECO=eco-t4

The start was the reduced start built at 4 flow threads (`6_final.odb` `a538b8e5...`).

| | 12 threads | 4 threads |
|---|---|---|
| change list, less its `isonzo::route_threads` line | `e5968dec...`, 312 lines | identical |
| round 1: edits, route time, detours | 129, 103.2 s, 23 | 129, 144.9 s, 23 |
| round 2: edits, route time, detours | 20, 72.5 s, 7 | 20, 102.7 s, 7 |
| round 1 database | `b53f9774...` | identical |
| `final.odb` | `627910ac...` | identical |
| tool run time | 290 s | 363 s |

The routing session's global and detailed routers gave the same bytes at both counts, so on this block the
thread count changes the run time and nothing else, and round 2 planned the same edits on both routes. The
change list records the count anyway (`isonzo::route_threads`) and replay routes on it, because one block at
two counts does not show that every block routes alike. The three frozen starts were built this session at 5
flow threads (the drop and hdrparse) where their first builds had used 4, 7 and 12; their checksums are compared
in runs/frozen-starts.md.
