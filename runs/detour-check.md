# Detour check on saved rounds

The detour check (specification, Detour check) was tried on rounds that had already run, before any run used it.
Each round's saved routing script was run again in a fresh OpenROAD session up to the end of its incremental
global route, followed by the check's own Tcl as `isonzo/route.py` renders it at commit a02be70, and the measured
lengths went through `find_detours` at the defaults (`detour_ratio` 3.0, `detour_min_um` 200). The sessions read
the rounds' own start databases, usage adjustments and change lists, so the guides are the ones that those rounds'
detailed routers followed.

| round | touched nets measured | detours | longest (guide against pin spread) |
|---|---|---|---|
| CI at 7512f89, reduced start of the drop's RTL, round 1 | 300 | 23 | `_0843_`, 2,009 um against 216 um |
| release 2.0, pktbuf drop, round 1 | 473 | 10 | `net18678`, 1,541 um against 459 um |
| release 2.0, pktbuf drop, round 2 | 46 | 0 | |
| release 2.0, hdrparse full, round 1 | 130 | 0 | |

On the reduced start, `_0843_` is the net whose detour left six slew misses after CI's first round (design review
C29), and its detailed route in that run came to 1,968 um, so the guide length follows the wire. On the drop, nine
of the ten are output ports (`out_data[0]` at 727 um against 176 um, and others from 653 to 710 um). Both release
results end with no electrical miss, so no reason in their reports would have named a detour. The
measuring itself took under 0.2 s per round; the session up to the global route took about 10 s on the reduced
start and under a minute on the full ones.

The thresholds were left at their defaults. Output ports make most of the count on both pktbuf starts. They are
detours by the definition, and none of them was left with a miss.

A first attempt printed the lengths with `puts` to the session's standard output, and past about 12 kB the line
came out garbled (`"isonzo_net_1_9onzo_net_1_92"`). The tool's own session returns them through its reply channel,
which was written for that reason. The record above was taken by writing the lengths to a file instead.
