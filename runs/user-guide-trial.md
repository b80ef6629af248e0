# The user guide tried by a new user

The guide (`doc/user_guide.rst` as at commit 1686dfd) was followed by an engineer who knows OpenROAD and STA and
had written neither the tool nor the guide, from a clean checkout with an empty build folder, on the reduced pktbuf
and with the guide alone. It took 36 minutes on a machine shared with other runs, with at most 6 cores.

## What was followed

Every step worked as the guide gave it: the start (`make baseline CONFIG=reduced`, 5 min 00 s, the same SHA-256
as the guide's), `validate`, `time`, `plan` (20 trees in 105 s), `run --rounds 1` (193 s, 0 router markers, 0
violations left, +0.39% area), `replay` (run and replay agree), sign-off's timing group on the start and on the
result (both PASS in their roles), `scripts/check_bars.py` and `make bars` (PASS), the dont_touch check (44 cells
and 27 nets unchanged) and the hold-conflict table (all zero), four troubleshooting cases with their exit codes,
`plan --tree`, a two-round run, and `make judge-eco` and `make judge` with every group passing.

## Where the user stumbled, and what was changed

| stumble | change |
|---|---|
| no step built the start; `make baseline` was silent for 5 minutes | a quick-start section with the command, its time and `flow.log` |
| `pip install -e .` on a shared interpreter | the guide runs from the checkout's top or with PYTHONPATH |
| `CORES` never mentioned; the routing threads come from the configuration only | a section on cores and threads; the threads override is a known issue |
| the guide gave `hold_ns = 0.04` where the configuration has 0.06, and no `congestion_limit` | both settings with their reasons; the main examples rerun at 1686dfd |
| a two-round run returned round 1 with no reason | the best-round rule in the guide, and the tool now prints and reports the reason (commit a10e2f1) |
| the WNS bar stated more strictly than `check_bars.py` applies it | the bar as applied: a positive WNS may shrink but must stay positive |
| where `make bars` reads, where sign-off's output and DRC markers land, where the area comes from, what `SIGNOFF PARTIAL` means | each said where it is used |
| run names J, K and L, the round folders, the Rounds columns | explained |

Left as known issues in the README: the routing threads do not follow `CORES`, DRC marker files of a start and a
result judged on different core counts do not pair in `isonzo.compare drc` and `check_bars.py` does not judge area. The `time` report's
detail and the OpenROAD message for a bad `--openroad` were fixed in the tool.

## What was not followed

`make rerun` and `judge-rerun`, `make replay-check`, `make repro`, `make results` and `make test` (each uses 12
routing threads or more), `pip install -e .`, the unit tests and the full-size block. The examples of the guide
that still name commit 86248ed (CI's configuration, reason examples, troubleshooting messages) were not rerun
after the trial.
