# pktbuf: clock-domain crossings at sign-off

Sign-off's crossings check had never run, because its configuration listed no crossing. We listed every
crossing of doc/pktbuf.rst (section Clock-domain crossings) as `[[crossing]]` entries in `signoff/pktbuf.toml`
and `signoff/pktbuf_reduced.toml`, and ran the check alone on the full start (inputs hash `df6928b4...`) at
commit ba3a5f1:

    signoff run signoff/pktbuf.toml -D layout=.../full/start/6_final -D synth=.../full/start/1_2_yosys.v \
      --only crossings --out .../crossings-full

| entry | scheme | crossings found (func) |
|---|---|---|
| `rst_in_n`, `rst_eg_n`, `rst_reg_n` | reset | 20 |
| FIFO Gray pointers, each way | synchroniser | 32 |
| configuration and counter-read requests and acknowledges | synchroniser | 8 |
| FIFO words (`u_port[*].u_fifo.entries`) | qualified | 28,280 |
| configuration buses and read indices from `u_regs` | qualified | 440 |
| counter read data into `u_regs` | qualified | 32 |

The check passes in both modes, with 28,812 crossings each and none unlisted:

    PASS  crossings    10 of 10 items passed, 19 s
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

Before the entries were added, the same command failed with `unlisted/func: 28812 crossings with no [[crossing]]
entry`, so the check does see the crossings. Two naming details of the netlists shaped the entries. The top bit
of a Gray pointer equals the top bit of its binary count, and synthesis merged the two registers, so in one
port of the full block the pointer's top bit crosses from `u_fifo.write_bin[3]`, which is listed with the
pointers. In the reduced block the egress configuration bus is driven by registers named `u_regs.port_config`
rather than `egress_config_bus`, so the reduced file names those instead. The same check passes on the reduced
start (10 of 10 items, 3 s).

The check proves structure only. Gray coding, the stability of the configuration buses and the FIFO words while
they are taken, and the reset of one domain alone are left to the testbench.
