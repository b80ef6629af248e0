# The three frozen starts rebuilt from main

The machine had been replaced, so `/var/cache` was empty and every start had to be built again. The three frozen
starts were built side by side from a clean clone of main, with `build/` a link to a new, empty folder, while the
tool's tests and other runs shared the machine (load average 12 to 22 on 15 cores):

| start | command | commit | flow threads | wall time | peak memory | `6_final.odb` SHA-256 |
|---|---|---|---|---|---|---|
| pktbuf drop | `make baseline CONFIG=drop CORES=5` | 77c39eb | 5 | 52 min 45 s | 2.82 GB | `d9b7246d4acfdde0...` |
| hdrparse full | `make baseline BLOCK=hdrparse CONFIG=full CORES=5` | 77c39eb | 5 | 78 min 4 s | 2.58 GB | `4fa0153f4313fb0f...` |
| pktbuf full (first start) | `make baseline CONFIG=full` | 6b20c5a | 4 | 88 min 59 s | 2.86 GB | `b3ec088bf2f99df8...` |

Each came out byte for byte as recorded. The drop and hdrparse are the databases of release 2.0
(`runs/release-2.md` gave their first eight digits), and the first start is the database whose SHA-256 heads the
change list of a rebuild from a clean clone of release 1.0's commit. Main at 77c39eb could not build the first
start at all (`CONFIG=full` read the drop's RTL without its define and gave 41,984 mapped cells against 43,356).
Commit 6b20c5a keeps release 1.0's RTL, flow files and bench under `blocks/pktbuf/frozen/full`, and its inputs
hash, with the copy's paths written as the block's own, is the recorded `df6928b4...`. Its `make baseline`
printed:

    pktbuf/full frozen: inputs df6928b4... and tools 0736ef48... as listed
    pktbuf/full start b3ec088b... as listed

hdrparse was built before at 4 and at 7 flow threads, the drop at the machine's 15 (`make results` without
`CORES`) and at 7, and the first start at 12. Here they took 5, 5 and 4 and gave the same bytes, so the stock
flow gives the same database at every count tried.
`blocks/frozen.toml` now fixes 4 flow threads for each and lists the whole checksums, which `make baseline`
compares before anything runs on a start (`tests/unit/test_frozen_starts.py` shows the refusal of one changed
byte in each start's inputs).

Not checked: the tools hash is that of this machine; the first builds' machines did not record one, so the
listed hash says only that these builds and any later one ran on the same flow scripts, platform, kit libraries
and tool versions.
