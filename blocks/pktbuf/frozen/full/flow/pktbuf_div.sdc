# pktbuf, div mode
set pktbuf_mode div
source [file join [file dirname [file normalize [info script]]] pktbuf.sdc]
