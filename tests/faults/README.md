# Planted faults

CI plants each fault of `table.csv` in its own copy of the repository and requires the check named in the row to
fail. A fault that its check does not catch fails `make faults`, and so does a fault that cannot be planted.

## The table

`draw.py` writes the table. It picks a line of a target file with a fixed seed, then one of the operators of
`operators.py` that match the line, then one place on the line. The mutant must still compile (Python) or keep its
braces and brackets balanced (Tcl), and the line must be found again from its own text and the line above it.
A later draw only appends rows, so the first rows never change:

    python3 tests/faults/draw.py --tool 1           # one more fault in the tool
    python3 tests/faults/draw.py --constraints 1    # one more in the block's constraints

| column | content |
|---|---|
| anchor | the faulty line's text, without indentation |
| context | the nearest non-blank line above it, used only when the anchor occurs more than once |
| original, mutated | the text replaced in the anchor line, and its replacement |
| check | the command run from the copy's root (`{out}` is a folder of its own) |
| expected | `pytest fails` (exit 1 or 2), `sdc fails` (signoff's sdc check reports fail) or `fails` (any other non-zero exit) |
| status | `active`, `equivalent: REASON` or `removed: REASON` |

Tool faults are drawn from the planners and the front end and are caught by the unit tests. Constraint faults are
drawn from `blocks/pktbuf/flow/pktbuf.sdc`, using only the operators that push a figure past a limit of the
specification's limits file (derates, periods, port budgets, uncertainty, slew, fanout and load limits), since
signoff's sdc check compares exactly those. The other Tcl operators (a dropped `-add_delay`, a flipped case value,
min and max swapped) are listed but not drawn, because that check does not see them. A dropped `-add_delay`, for
example, changes only the flow's SDC, where both egress clocks are present.

## Keeping rows

When a line is moved, its row still finds it. When a line is renamed or rewritten, the runner reports the row as not
applied, and the row's anchor, context, original and mutated text are edited by hand so that the same fault follows
the line. A row is marked `removed: REASON` only when its fault no longer builds or its logic was deleted, and
`equivalent: REASON` only with the case that shows it. Both stay in the table, and for an equivalent row another
fault is drawn.

## Running

    make faults                                        # or python3 tests/faults/run_faults.py
    python3 tests/faults/run_faults.py --only F003 --work /tmp/faults

Each check also runs once on the unchanged copy, and a control run that does not pass counts as a failure of its
own. A fault counts as caught by the unit tests only when their control run passes. Signoff's sdc check reports one
item for each rule and mode, so there a fault counts as caught when an item fails that passes in the control run. A
check that cannot run (a missing start database, a crash, no sdc result in the report) never catches anything. The
sdc check reads the reduced block's routed start (`make baseline CONFIG=reduced`). The files that the signoff
configuration names under `build/` are copied once per run, and each copy links to that copy, never to the real
start. Three checks run at a time, each with a time limit of 270 s, and a check that runs out of time is counted as
a failure.

## Open misses

None at present. F001 (`>=` turned into `>` in the loop of `_sites_to_try` in `isonzo/tree.py` that spaces the
candidate sites of a lone load toward its driver) was listed here until
`test_taken_first_site_leaves_a_second_one_radius_nearer_the_load` in `tests/unit/test_tree_sites.py` covered a
load whose first site is taken. `run_faults.py --only F001` now reports it caught by that test (1 failed, 623
passed).
