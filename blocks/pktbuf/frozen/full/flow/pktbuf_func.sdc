# pktbuf, func mode
set pktbuf_mode func
source [file join [file dirname [file normalize [info script]]] pktbuf.sdc]
