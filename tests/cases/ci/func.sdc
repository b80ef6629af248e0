# pktbuf func mode for CI, with a tighter slew limit
source [file join [file dirname [file normalize [info script]]] ../../../blocks/pktbuf/flow/pktbuf_func.sdc]

# Slew limit
# At 0.38 ns about 60 nets of the reduced start miss at the slow corner, among them leaf nets of the core
# reset's buffer tree (273 leaves) and of the egress reset's (143 leaves).
set_max_transition 0.38 [current_design]
