# Reproducible change lists on the reduced pktbuf

Until commit 556b041 the tool decided on the clock in three places: a planning deadline for the electrical, hold
and setup steps, a 1,200 s cap on setup repair, and a round that started only when the previous round's time was
still left. Two runs of the same start could therefore return different change lists on machines of different
load (design review R18). From commit 8d0e07a every step budget and the round count are counts, and `minutes`
only guards against a runaway run. We checked the result with pairs of runs of `blocks/pktbuf/eco_reduced.toml`,
two rounds each, started together on a machine whose load average stood between 30 and 45 on 15 cores. Each pair
ran with its own hash seed per run (`make repro CONFIG=reduced`, or `scripts/repro_pair.sh` for a copy of the run
configuration), so that no set of names is walked in the same order by chance.

| pair | tool | configuration | run times | change lists |
|---|---|---|---|---|
| b1, b2 | 556b041 (time caps) | as committed | 469 s, 476 s | identical, 138 lines |
| r1, r2 | 36761d0 (counts) | as committed | 395 s, 392 s | identical, 138 lines, and equal to b1's |
| t100 r1, r2 | 36761d0 | `setup_trials = 100` | 401 s, 393 s | identical, 75 lines |
| final r1, r2 | 345c4bd | as committed | 431 s, 433 s | identical, 138 lines, and equal to r1's |

Beyond the change lists, each pair's decision logs of both rounds and its `report.json` (step times and run time
aside) are equal byte for byte. Both runs of a pair returned the same round: round 2 in the t100 pair and round 1 in
the others.

On this start the first round's setup repair runs out of moves after 245 trials, well below the 800 of the run
configuration and long before the old 1,200 s cap, so neither limit binds in the r pair. The t100 pair makes the
trial count bind: each run's first round made exactly 100 setup trials.
The old pair b1 and b2 also agreed, since on this start none of the clock-based limits was reached either.

A third run with `minutes = 2.5` shows the guard. Its first round finished setup repair within the 150 s and was
routed, and the guard then kept round 2 from starting:

```
isonzo: runaway guard: the run passed 2.5 minutes in round 2, which stops there; the result is not reproducible
isonzo: returning round 1
```

and `report.json` holds `"reproducible": false, "guard": "round 2"`, which `report.txt` gives as
`reproducible   no: the runaway guard stopped round 2`.

Not checked: a pair on the full-size start, where the 800 setup trials take about 900 s and the old cap did bind
on loaded machines (runs E and F), and a guard that stops a step in the middle of a real round (the unit tests
cover it with a simulated clock).
