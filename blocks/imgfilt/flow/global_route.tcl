# Global routing hook: the SRAM closures, and incremental routes that may end with a little overflow
source [file join [file dirname [info script]] sram_route_regions.tcl]

# The stock script's incremental routes after each repair take no arguments from the configuration, and one
# gcell over by one track there stops the flow (GRT-0116). The detailed router clears such overflow and its
# markers are counted, so the incremental routes are given -allow_congestion like the first one.
if {[info commands ::imgfilt_global_route] eq ""} {
  rename ::global_route ::imgfilt_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::imgfilt_global_route {*}$args]]
  }
}
