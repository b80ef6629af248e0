# Validation cases

Small inputs for the input checks of `isonzo/validate.py`. The good files describe one made-up block, `tiny`
(a NAND, an inverter, a flop, a buffer and a two-bit memory macro `isonzo_test_ram`), and each bad file differs
from them in the ways listed. `design.json` has the format that `tcl/validate.tcl` writes, so the SPEF and netlist
checks can be driven without OpenROAD: `check_spef(path, design)` and `check_netlist(path, "tiny", design)`.
The SDC cases need a database and go through `validate()` or `isonzo validate`.

| file | content | expected findings |
|---|---|---|
| `design.json` | database dump of `tiny`, with one fill cell that the netlist lacks | none with `tiny.v` and `tiny.spef` |
| `tiny.v` | netlist of `tiny`; `ram` gets its `DOUT` bus as a whole (`.DOUT(q)`) | none |
| `differs.v` | `u1/B` moved from `b` to `a`, `u2` on `sg13g2_inv_2`, `u3` renamed `u9`, the two `DOUT` bits of `ram` swapped | seven `netlist` errors: `u3` missing from the netlist, `u9` missing from the database, `u2` master, nets `a`, `b`, `q[0]` and `q[1]` |
| `tiny.spef` | one `*D_NET` per routed net, bus bits escaped (`q\[0\]`) | none |
| `wrong_net.spef` | `n2` renamed `n_wrong` | two `spef_names` errors: `n_wrong` unknown, routed net `n2` without `*D_NET` |
| `low_limits.lib` | `isonzo_test_ram/DOUT[1:0]` with `max_capacitance` 6.4e-14 pF below its first load index 0.0008 pF; `isonzo_test_buf/A` with `max_transition` 0.005 ns below its first slew index 0.02 ns; `isonzo_test_inv` sound | `liberty_limits`: a warning for `DOUT` (a note when `[macro_pin]` lists `isonzo_test_ram/DOUT*`), an error for `isonzo_test_buf/A`, nothing for the inverter |
| `unmatched.sdc` | five commands that name no object of any design | six `sdc` errors, lines 2 to 6 (line 5 gives two) |
| `read_error.sdc` | `set_driving_cell` with a library cell that no library has | one `sdc` error at line 3, from the read error |
