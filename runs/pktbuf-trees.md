# pktbuf: buffer trees on the starts

We read the buffer trees of both starts with `isonzo plan` (tool at commit 24ff127) and tried the rebuilds in one-round
runs on the reduced start under tightened constraints. The plan times every view on the start's own extraction and
plans the whole rebuild of each tree of 64 leaves or more without editing anything. Slew and load are the slow views'
worst pin of the tree against that pin's own limit. A whole rebuild removes the tree cells that lead only to
non-critical leaves and plans those leaves again from the root net; `removed` counts the stock cells that go.

## Reduced start

`python3 -m isonzo plan blocks/pktbuf/eco_reduced.toml --out ...`: 20 trees of 64 leaves or more, planned in 16 s
after the input checks. No tree carries a violation on this start.

| root net | leaves | stock cells | depth | worst slew (ns) | worst load (pF) | violating nets | whole rebuild |
|---|---|---|---|---|---|---|---|
| `core_rst_n` | 273 | 45 | 7 | 0.395 / 1.000 | 0.063 / 0.300 | 0 | 41 cells (bound 38), depth 3, 0.542 ns, 42 rerouted, 45 removed |
| `u_port[0].u_fifo.read_bin[0]` | 144 | 33 | 5 | 0.357 / 1.000 | 0.055 / 0.300 | 0 | 1 cells (bound 1), depth 1, 0.166 ns, 3 rerouted, 2 removed |
| `egress_rst_n` | 143 | 22 | 4 | 0.565 / 1.000 | 0.090 / 0.300 | 0 | 22 cells (bound 20), depth 3, 0.601 ns, 23 rerouted, 22 removed |
| `u_ingress[0].u_port.state[1]` | 79 | 12 | 4 | 0.409 / 1.000 | 0.065 / 0.300 | 0 | 13 cells (bound 11), depth 2, 0.367 ns, 14 rerouted, 12 removed |
| `u_port[0].u_fifo.read_bin[1]` | 79 | 16 | 6 | 0.333 / 1.000 | 0.051 / 0.300 | 0 | 0 cells (bound 1), depth 0, 0.128 ns, 2 rerouted, 1 removed |
| `u_port[0].u_fifo.read_bin[2]` | 70 | 15 | 3 | 0.448 / 1.000 | 0.070 / 0.300 | 0 | 1 cells (bound 1), depth 1, 0.232 ns, 3 rerouted, 1 removed |
| `_2733_` | 68 | 12 | 3 | 0.486 / 1.000 | 0.036 / 0.300 | 0 | 0 cells (bound 1), depth 0, 0.525 ns, 1 rerouted, 0 removed |
| `_1196_` | 67 | 11 | 4 | 0.364 / 1.000 | 0.050 / 0.300 | 0 | 12 cells (bound 9), depth 3, 0.472 ns, 13 rerouted, 11 removed |
| `_3721_` | 67 | 10 | 4 | 0.334 / 1.000 | 0.050 / 0.300 | 0 | 10 cells (bound 9), depth 2, 0.345 ns, 11 rerouted, 10 removed |
| `_3866_` | 67 | 11 | 3 | 0.479 / 1.000 | 0.075 / 0.300 | 0 | 10 cells (bound 9), depth 2, 0.452 ns, 11 rerouted, 11 removed |
| `_0871_` | 66 | 11 | 4 | 0.431 / 1.000 | 0.067 / 0.300 | 0 | 10 cells (bound 9), depth 2, 0.373 ns, 11 rerouted, 11 removed |
| `_3040_` | 66 | 10 | 4 | 0.387 / 1.000 | 0.055 / 0.300 | 0 | 10 cells (bound 9), depth 2, 0.432 ns, 11 rerouted, 10 removed |
| `_3464_` | 66 | 9 | 3 | 0.437 / 1.000 | 0.068 / 0.300 | 0 | 11 cells (bound 9), depth 2, 0.365 ns, 12 rerouted, 9 removed |
| `_3507_` | 66 | 10 | 4 | 0.379 / 1.000 | 0.050 / 0.300 | 0 | 10 cells (bound 9), depth 2, 0.406 ns, 11 rerouted, 10 removed |
| `_3695_` | 66 | 10 | 4 | 0.462 / 1.000 | 0.072 / 0.300 | 0 | 10 cells (bound 9), depth 2, 0.422 ns, 11 rerouted, 10 removed |
| `_3755_` | 66 | 10 | 4 | 0.450 / 1.000 | 0.065 / 0.300 | 0 | 10 cells (bound 9), depth 2, 0.405 ns, 11 rerouted, 10 removed |
| `_4096_` | 66 | 11 | 5 | 0.401 / 1.000 | 0.062 / 0.300 | 0 | 11 cells (bound 9), depth 2, 0.354 ns, 12 rerouted, 11 removed |
| `_2275_` | 65 | 12 | 3 | 0.331 / 1.000 | 0.051 / 0.300 | 0 | none: no leaf to replan |
| `_1141_` | 64 | 18 | 6 | 0.308 / 1.000 | 0.048 / 0.300 | 0 | none: no leaf to replan |
| `_2861_` | 64 | 10 | 3 | 0.416 / 1.000 | 0.051 / 0.300 | 0 | 9 cells (bound 8), depth 2, 0.425 ns, 10 rerouted, 10 removed |

The four trees of the FIFO read pointers (`read_bin`) and `_2275_`, `_1141_` feed setup-critical logic, so most of
their cells stay and a whole rebuild replans only a handful of leaves, or none (no leaf to replan: every leaf is
critical, dont_touch or a port).

## Full start

`python3 -m isonzo plan blocks/pktbuf/eco_full.toml --out ...`: 56 trees of 64 leaves or more, planned in 119 s
(extraction included, four view servers). The graph query took 3.2 s on the start's 46,522 nets. Below are the trees
of 100 leaves or more and every tree with a violation; 18 of the 34 smaller trees have no leaf to replan, every
leaf being critical (below the criticality margin), dont_touch or a port.

| root net | leaves | stock cells | depth | worst slew (ns) | worst load (pF) | violating nets | whole rebuild |
|---|---|---|---|---|---|---|---|
| `core_rst_n` | 2,983 | 482 | 10 | 0.591 / 1.000 | 0.093 / 0.300 | 0 | 348 cells (bound 339), depth 7, 0.834 ns, 398 rerouted, 367 removed |
| `core_read_index[3]` | 1,068 | 184 | 8 | 0.424 / 1.000 | 0.066 / 0.300 | 0 | 112 cells (bound 104), depth 5, 0.627 ns, 136 rerouted, 118 removed |
| `core_read_index[4]` | 595 | 96 | 7 | 0.590 / 1.000 | 0.178 / 0.600 | 0 | 45 cells (bound 42), depth 3, 0.534 ns, 56 rerouted, 46 removed |
| `egress_rst_n` | 570 | 93 | 5 | 0.496 / 1.000 | 0.079 / 0.300 | 0 | 85 cells (bound 81), depth 4, 0.539 ns, 86 rerouted, 93 removed |
| `core_read_index[1]` | 484 | 84 | 6 | 0.475 / 1.000 | 0.075 / 0.300 | 0 | 79 cells (bound 68), depth 6, 0.807 ns, 80 rerouted, 84 removed |
| `core_read_index[2]` | 472 | 80 | 6 | 0.741 / 1.000 | 0.117 / 0.300 | 0 | 50 cells (bound 45), depth 4, 0.619 ns, 64 rerouted, 51 removed |
| `_16093_` | 339 | 55 | 6 | 0.563 / 1.000 | 0.174 / 0.600 | 0 | 54 cells (bound 48), depth 6, 0.764 ns, 55 rerouted, 55 removed |
| `reg_rst_n` | 308 | 50 | 9 | 0.691 / 1.000 | 0.109 / 0.300 | 0 | 48 cells (bound 43), depth 5, 0.645 ns, 49 rerouted, 50 removed |
| `u_port[0].u_core.last_owner[0]` | 211 | 36 | 9 | 0.478 / 1.000 | 0.075 / 0.300 | 0 | 22 cells (bound 19), depth 3, 0.573 ns, 28 rerouted, 22 removed |
| `u_port[1].u_core.last_owner[0]` | 211 | 35 | 6 | 0.526 / 1.000 | 0.083 / 0.300 | 0 | 19 cells (bound 18), depth 2, 0.600 ns, 25 rerouted, 20 removed |
| `u_port[2].u_core.last_owner[0]` | 211 | 36 | 9 | 0.442 / 1.000 | 0.135 / 0.600 | 0 | 23 cells (bound 20), depth 3, 0.711 ns, 28 rerouted, 23 removed |
| `u_port[3].u_core.last_owner[0]` | 211 | 32 | 6 | 0.514 / 1.000 | 0.081 / 0.300 | 0 | 21 cells (bound 20), depth 2, 0.548 ns, 27 rerouted, 20 removed |
| `core_read_index[5]` | 198 | 33 | 6 | 1.214 / 1.000 | 0.367 / 0.600 | 1 | 23 cells (bound 20), depth 3, 0.697 ns, 29 rerouted, 23 removed |
| `egress_read_index[3]` | 185 | 50 | 6 | 0.369 / 1.000 | 0.058 / 0.300 | 0 | 27 cells (bound 26), depth 2, 0.386 ns, 28 rerouted, 50 removed |
| `u_port[3].u_fifo.read_bin[0]` | 141 | 37 | 6 | 0.253 / 1.000 | 0.039 / 0.300 | 0 | none: no leaf to replan |
| `u_port[0].u_fifo.read_bin[0]` | 138 | 40 | 6 | 0.319 / 1.000 | 0.049 / 0.300 | 0 | none: no leaf to replan |
| `u_port[1].u_fifo.read_bin[0]` | 137 | 30 | 5 | 0.276 / 1.000 | 0.043 / 0.300 | 0 | none: no leaf to replan |
| `u_port[2].u_fifo.read_bin[0]` | 137 | 32 | 6 | 0.301 / 1.000 | 0.046 / 0.300 | 0 | 2 cells (bound 1), depth 1, 0.268 ns, 4 rerouted, 3 removed |
| `u_port[3].u_core.last_owner[1]` | 114 | 19 | 5 | 0.564 / 1.000 | 0.088 / 0.300 | 0 | 11 cells (bound 9), depth 2, 0.634 ns, 13 rerouted, 10 removed |
| `u_port[1].u_core.last_owner[1]` | 112 | 18 | 5 | 0.393 / 1.000 | 0.061 / 0.300 | 0 | 12 cells (bound 9), depth 3, 0.679 ns, 16 rerouted, 10 removed |
| `u_port[2].u_core.last_owner[1]` | 112 | 19 | 8 | 0.411 / 1.000 | 0.063 / 0.300 | 0 | 14 cells (bound 11), depth 3, 0.639 ns, 17 rerouted, 13 removed |
| `u_port[0].u_core.last_owner[1]` | 111 | 18 | 5 | 0.586 / 1.000 | 0.092 / 0.300 | 0 | 10 cells (bound 9), depth 2, 0.665 ns, 12 rerouted, 10 removed |
| `_15725_` | 64 | 11 | 4 | 1.207 / 1.000 | 0.189 / 0.300 | 1 | 12 cells (bound 8), depth 4, 0.366 ns, 13 rerouted, 11 removed |

Two trees carry a slew miss at the start: `core_read_index[5]` (1.214 ns) and `_15725_` (1.207 ns). The whole rebuild
of `core_rst_n` would reroute 398 nets, so under the round's cap of 200 only its subtrees can be rebuilt. Every plan
keeps its estimated slews under the guard (0.9 x 1.0 ns); the deepest plans (depth 6 and 7) come from the 0.6 ns cap
on slews inside a tree.

## Rebuilds in a run (reduced start, throwaway constraints)

Neither start gives a tree a fanout miss, and the tree nets' slews stay well under 1.0 ns on the reduced one, so we ran
the tool for one round (commit a894899) with the block's SDC plus one line, from configurations kept outside the
repository:

| constraint added | misses at the start (each slow view) | after the round | trees with a miss | kept |
|---|---|---|---|---|
| `set_max_transition 0.45` | 134 slew | 2 slew | 4 priced | local fixes on all four, the rebuild only planned as the fallback |
| `set_max_fanout 6` | 383 fanout | 246 fanout | 20 priced | 5 subtree rebuilds (4 stock cells removed, 9 added), local fixes elsewhere |

With the slew limit, each tree's local fixes (a resize or one buffer, two or three rerouted nets) were cheaper than
any subtree rebuild, as the pricing intends. With the fanout limit, subtrees with two or more violating nets were
cheaper to rebuild: for example the rebuild under `net2805` of `egress_rst_n`, priced at 3 rerouted nets and one
cell more, removed one stock buffer and added two. That round stopped at the area budget (3.36%, the electrical batches
overshooting it) with 246 misses left, and its change list, with its `remove_cell` lines, replayed on a clean copy of
the start to the same result (`isonzo.compare`: run and replay agree). The first fanout run also showed the walk
taking no-op rebuilds of a parent net that kept the violating net's cell for a critical leaf; commit c642607 refuses
those before pricing.

## Checked and not checked

The undo of a rebuild on the reduced start gives back every instance, connection and load in all four views, and
every replanned leaf keeps its inverter parity (`tests/integration/test_tree_rebuild.py`). `isonzo::net` gives 1.0 ns
(the SDC's) for cell inputs and 0.5952 ns (the Liberty's) for SRAM inputs, so the planner's slew bound is the
timer's limit. No full-size tool run has tried a rebuild, no sign-off group ran on the throwaway results, and the
hold cells that a rebuild takes as companions are not part of its price.
