# imgfilt in its main mode: the filter feeds the gain stage
set imgfilt_mode func
source [file join [file dirname [file normalize [info script]]] imgfilt.sdc]
