# isonzo

isonzo is a post-route timing ECO tool for routed IHP SG13G2 blocks. It reads the routed OpenROAD database, the
Verilog netlist, one Liberty set per corner, one SDC per mode and the extracted SPEF, and repairs max-slew,
max-capacitance, max-fanout and hold violations in every mode and corner while cutting slow-corner setup TNS. It
writes a replayable change list (`changes.tcl`), the edited design and a report that gives a reason for every
violation it leaves.

The repository also holds the test block that the tool is judged on: `pktbuf`, a packet buffer with its output
scheduler, 12 SRAMs and three clocks, built by the stock ORFS flow with its own repair steps on.

## Use

```
isonzo validate CONFIG                   # input checks only
isonzo time CONFIG --out DIR             # time every view, no edit
isonzo run CONFIG --out DIR              # repair rounds
isonzo replay CHANGES --config CONFIG --out DIR
```

`doc/spec.rst` gives the run configuration, the change-list format, the report and the reasons.
`doc/internals.rst` fixes the module interfaces. `doc/pktbuf.rst` specifies the test block and
`doc/design_review.rst` keeps the review of the plan.

## Tests

The test command is `make test`. `.ci/run` installs what it needs and calls it. It runs the unit tests, the
testbench of the reduced pktbuf, the reduced block through the stock flow, the integration tests, the tool on the
reduced block for one round, the replay check and the planted faults.

Full-size runs are make targets outside CI:

| target | what it does |
|---|---|
| `make baseline CONFIG=full` | pktbuf through the stock flow to routing, fill and extraction (`build/pktbuf/full/start/`) |
| `make judge CONFIG=full` | sign-off groups on the start, each in its own folder, and per-view figures from fresh sessions |
| `make rerun CONFIG=full` | the start's detailed routing again with another seed, for the DRC noise |
| `make eco CONFIG=full` | the tool on the start |
| `make eco-layout judge CONFIG=full LAYOUT=... JUDGE=...` | the tool's result judged the same way |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs changes.

## Status

Nothing is met yet. This section is rewritten with each landing, with the commit that its figures come from.
