# hdrparse, func mode
set hdrparse_mode func
source [file join [file dirname [file normalize [info script]]] hdrparse.sdc]
