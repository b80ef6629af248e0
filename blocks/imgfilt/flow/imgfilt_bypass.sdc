# imgfilt in bypass mode: pixels go round the filter to the gain stage
set imgfilt_mode bypass
source [file join [file dirname [file normalize [info script]]] imgfilt.sdc]
