# Setup repair procedures of the view servers

# Swapped pins of one cell sit a few microns apart, so each net keeps its own
# reduced parasitics across the swap, the Elmore delay of the pin that left
# going to the pin that came. Without this the timer finds the arriving pin
# missing from the extracted network and times it with no wire delay at all.
# The change list and replay use the plain swap of eco.tcl.
if {[info commands isonzo::swap_pins_plain] eq ""} {
    rename isonzo::swap_pins isonzo::swap_pins_plain
}

proc isonzo::swap_pins {name pin_a pin_b} {
    variable restored
    set inst [find_inst $name]
    check_inst $inst
    set pins {}
    set nets {}
    foreach pin_name [list $pin_a $pin_b] {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name/$pin_name is unconnected" }
        lappend pins [get_full_name [sta_pin [timer_name "$name/$pin_name"]]]
        set net [sta::find_net [timer_name [[$iterm getNet] getName]]]
        if {$net eq "NULL"} { error "no net of $name/$pin_name in the timer" }
        lappend nets [get_full_name $net]
    }
    if {[lindex $nets 0] eq [lindex $nets 1]} { error "$name/$pin_a and $name/$pin_b share one net" }

    # reduced models before the swap
    set records {}
    set delays_found 0
    foreach net_name $nets {
        set net [sta::find_net $net_name]
        set loads [net_loads $net]
        set drivers {}
        foreach driver [net_drivers $net] {
            set models [reduced_models $driver $loads]
            if {![llength $models] && !$delays_found} {
                sta::find_delays
                set delays_found 1
                set models [reduced_models $driver $loads]
            }
            if {![llength $models]} { error "no reduced parasitics on $net_name" }
            lappend drivers [get_full_name $driver] $models
        }
        lappend records $drivers [load_caps $loads]
    }

    swap_pins_plain $name $pin_a $pin_b

    # each net's models, with the pin that left renamed to the pin that came
    foreach net_name $nets {drivers caps} $records from $pins to [lreverse $pins] {
        set renamed {}
        foreach {driver_name models} $drivers {
            set changed {}
            foreach model $models {
                lassign $model rf min_max pi elmores
                set swapped {}
                foreach {load elmore} $elmores {
                    lappend swapped [expr {$load eq $from ? $to : $load}] $elmore
                }
                lappend changed [list $rf $min_max $pi $swapped]
            }
            lappend renamed $driver_name $changed
        }
        set moved {}
        dict for {load pair} $caps {
            dict set moved [expr {$load eq $from ? $to : $load}] $pair
        }
        dict set restored $net_name [list $renamed $moved]
        readjust_restored $net_name
        if {![dict exists $restored $net_name]} { error "the loads of $net_name changed beyond the swap" }
    }
    return $name
}

proc isonzo::timer_name {name} { string map [list "\\" ""] $name }

# Arrival, slew and setup slack of pins, for the loads of a critical tree. The arrival and slew are the
# worse of rise and fall.

isonzo::json_proc isonzo::pins_timing {names} {
    sta::find_timing_cmd 0
    set fields {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend fields $name null
            continue
        }
        set arrival ""
        set slew ""
        foreach vertex [$pin vertices] {
            if {$vertex eq "NULL"} continue
            foreach rf {rise fall} {
                set value [$vertex slew $rf max]
                if {$slew eq "" || $value > $slew} { set slew $value }
                set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
                if {$path eq "NULL"} continue
                set value [$path arrival]
                if {$arrival eq "" || $value > $arrival} { set arrival $value }
            }
        }
        lappend fields $name [jobject arrival [expr {$arrival eq "" ? "null" : [ns $arrival]}] \
            slew [expr {$slew eq "" ? "null" : [ns $slew]}] slack [slack_ns $pin max]]
    }
    jobject {*}$fields
}
