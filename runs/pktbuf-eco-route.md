# pktbuf: why the full-size ECO reroute did not finish

The first full-size run (runs/pktbuf-eco-1.md) planned round 1 and then spent over half an hour in its ECO
reroute. We replayed that round's 743 change-list lines (289 new cells, 64 resizes) on the same start, in the
tool's routing session alone, to find out why. Each try ran with 10 threads on a machine shared with the flow.

| try | router violations after pass 0, 1, 2, 3, 4 | where the pass-4 markers were |
|---|---|---|
| session as in eco-1 (Metal2 to Metal4 closed to global routing over the SRAMs) | 3,148, 1,270, 1,161, 716, 678, and 461 after pass 8 | 459 shorts and 165 spacing, all over `u_port[3].u_core.u_data_bank[1]`: slivers of 25 nm between new Metal4 wires and the SRAM's Metal4 supply pins |
| plus routing obstructions on Metal2 to Metal4 over the SRAMs | 3,136, 1,048, 885, 488, 473 | 369 on TopMetal1, same SRAM, signal against signal |
| plus the start's wire use given to the global router | 4,079, 1,187, 1,078, 481, 462 | 319 on TopMetal1, same SRAM |

Three causes came out of these runs.

1. The router's tracks over an SRAM lie between the macro's Metal4 supply pins but off their grid, so a wire
   there ends in a sliver against a pin. The global route kept the new nets off Metal4 over the macros, but the
   detailed router left the guides in later passes. Routing obstructions over the macros, made for the session
   and removed before the database is written, took Metal4 out of the markers.
2. The global router skips every net that already has wires. On the start, `global_route -verbose` reports
   "Routed nets: 0" and 0% use on every layer, and `read_guides` of the start's own guides loads 46,983 nets but
   still leaves the use at zero. An incremental route in a fresh session therefore sees an empty die. The tool now
   measures the routed wires per global-routing cell (51,662 region adjustments for the full start, in 9 s) and
   gives them to the global router before the round's edits.
3. The nets that still collide cross the SRAM row on TopMetal1, which the start had already filled there. They
   come from trees whose clusters held sinks on both sides of the row: `isonzo_1_184`, placed at y 226.8 um
   below the SRAM, drives `place19388/A` at y 372 um above it while the original driver sits above as well, so
   the net crosses twice where it crossed once. Tree clustering now measures the distance between two sinks
   around the macros on the obstacle grid, so a cluster stays on one side.

The third change needs a new plan, so it could not be tried on the old change list. The full start that the
tool is judged on was rebuilt meanwhile (runs/pktbuf-baseline.md), and the next full-size run plans afresh on it.

The rebuilt start's own detailed route showed the same kind of trouble over the same SRAMs: 10,202 violations
after the first pass, 828 after the fifth (527 shorts, 462 of them on Metal4 against the SRAMs' supply pins), and
passes of 4 to 6 minutes. The flow closes Metal2 to Metal4 to global routing over the SRAMs but gives the
detailed router no obstruction there.

## Antenna repair before the detailed route (tried, dropped)

Every ECO round so far has broken a few antenna rules in its first detailed route, so the antenna repair and a
second detailed route, each starting with a full pin-access pass, take 40% of the reroute (531 of 1,193 s in
run C's round 1). We tried the repair before the first detailed route, on the reduced block's round 1 (commit
f63f543's change list, in a copy of its routing session): `check_antennas` found nothing, since the edited nets had
no wires yet, and the global router's `repair_antennas` found 2 violations on the global routes and placed 3
diodes. The detailed router then started from 8,226 violations, against 237 without the early repair, and was
stopped at its fourth pass with 8,223. The diodes' placement had moved cells under the start's wires. The repair
stays after the detailed route.
