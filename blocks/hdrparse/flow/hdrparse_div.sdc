# hdrparse, div mode
set hdrparse_mode div
source [file join [file dirname [file normalize [info script]]] hdrparse.sdc]
