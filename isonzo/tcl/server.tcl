# isonzo view server: one mode at one corner, driven over stdin and stdout

namespace eval isonzo {
    variable json_procs {}
    variable view ""
}

# JSON text

proc isonzo::jstr {text} {
    set text [string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]
    if {[regexp {[\x00-\x1f]} $text]} {
        set escaped ""
        foreach char [split $text ""] {
            scan $char %c code
            append escaped [expr {$code < 32 ? [format "\\u%04x" $code] : $char}]
        }
        set text $escaped
    }
    return "\"$text\""
}

# Tcl prints an infinite double as Inf, which JSON has no word for, so every
# such value goes out as null.
proc isonzo::jnum {value} {
    if {![string is double -strict $value]} { return null }
    set value [expr {double($value)}]
    if {$value != $value || abs($value) > 1e300} { return null }
    return $value
}

proc isonzo::jbool {value} { expr {$value ? "true" : "false"} }

proc isonzo::jlist {items} { return "\[[join $items ,]\]" }

# Build an object from alternating keys and ready JSON values.
proc isonzo::jobject {args} {
    set fields {}
    foreach {key value} $args { lappend fields "[jstr $key]:$value" }
    return "{[join $fields ,]}"
}

proc isonzo::jstrings {items} { jlist [lmap item $items { jstr $item }] }

# A procedure whose result is JSON text. The server sends its result as it is,
# where any other command's result goes out as a JSON string.
proc isonzo::json_proc {name arguments body} {
    variable json_procs
    uplevel 1 [list proc $name $arguments $body]
    lappend json_procs [uplevel 1 [list namespace which -command $name]]
}

# Units

# The timer's own infinity is 1e30 s, which goes out as null.
proc isonzo::ns {seconds} {
    if {![string is double -strict $seconds] || abs($seconds) >= 1e29} { return null }
    jnum [expr {$seconds * 1e9}]
}

proc isonzo::pf {farads} {
    if {![string is double -strict $farads] || abs($farads) >= 1e29} { return null }
    jnum [expr {$farads * 1e12}]
}

# Loading

# A flat name with a slash needs the SPEF's own divider while it is read.
proc isonzo::read_parasitics {path} {
    set divider /
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match "\*D_NET*" $line]} break
    }
    close $stream
    sta::set_path_divider $divider
    set failed [catch { read_spef $path } message]
    sta::set_path_divider /
    if {$failed} { error $message }
}

# The session matches sign-off's own: Liberty, database, parasitics, the SDC from
# the project root with every real clock propagated, then the parasitics once more
# because a set_load after the first read is not timed until they are read again.
# One corner and one mode make the timer's default scene, so no scene is defined.
proc isonzo::load {name libraries db sdc spef root {variables {}}} {
    variable view
    set view $name
    dict for {key value} $variables {
        set ::$key $value
        set ::env($key) $value
    }
    suppress_message STA 1212
    foreach library $libraries { read_liberty $library }
    read_db $db
    if {$spef ne ""} { read_parasitics $spef }
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    foreach file $sdc {
        if {[catch { uplevel #0 [list source $file] } message]} {
            cd $here
            error "$file: $message"
        }
    }
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    if {$spef ne ""} { read_parasitics $spef }
    set ::isonzo::hook isonzo::parasitics_hook
}

# Parasitics of edited nets
#
# Reading SPEF makes the timer recompute every delay, which takes seconds on a
# large block. Edited nets therefore get a pi model and an Elmore delay per load,
# which the timer prefers over a net's SPEF network and updates incrementally.
# Before an edit, the reduced models that the timer holds for the nets about to
# change are saved, and an undo puts exactly those back.
#
# The undo cannot mend the SPEF network itself, which lost the node of every pin
# that the edit moved. A restored net therefore keeps its saved models, and when
# a later edit changes the capacitance of its pins (a resized load) the models
# are set again with the difference added to the far capacitance.

namespace eval isonzo {
    # by net, as the timer names it: {load {driver models ...} {pin {min max} ...}}
    variable saved {}
    variable restored {}
    variable restored_at_begin {}
    variable estimates {}
    variable estimates_at_begin {}
}

# A net's pins, top-level ports included: the timer's pin iterator leaves the ports out.
proc isonzo::net_members {net} {
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
    if {[catch {sta::sta_to_db_net $net} db_net] || $db_net in {"" NULL}} { return $pins }
    foreach bterm [$db_net getBTerms] {
        set pin [sta::find_pin [$bterm getName]]
        if {[string match *_p_Pin $pin] && $pin ni $pins} { lappend pins $pin }
    }
    return $pins
}

proc isonzo::net_drivers {net} {
    set drivers {}
    foreach pin [net_members $net] {
        if {[sta::Pin_is_driver $pin]} { lappend drivers $pin }
    }
    return $drivers
}

proc isonzo::net_loads {net} {
    set loads {}
    foreach pin [net_members $net] {
        if {[sta::Pin_is_load $pin]} { lappend loads $pin }
    }
    return $loads
}

# The larger of a pin's rise and fall capacitance for max, the smaller for min.
proc isonzo::pin_cap {pin min_max} {
    if {[sta::Pin_is_top_level_port $pin]} { return [sta::port_ext_pin_cap [$pin port] $min_max] }
    set port [sta::Pin_liberty_port $pin]
    if {$port eq "NULL"} { return 0.0 }
    return [$port capacitance [scene] $min_max]
}

proc isonzo::load_caps {loads} {
    set caps {}
    foreach pin $loads { dict set caps [get_full_name $pin] [list [pin_cap $pin min] [pin_cap $pin max]] }
    return $caps
}

# {rf min_max {c2 rpi c1} {load elmore ...}} for each edge and side, in SI units
proc isonzo::reduced_models {driver loads} {
    set models {}
    foreach rf {rise fall} {
        foreach min_max {min max} {
            set pi [sta::find_pi_elmore $driver $rf $min_max]
            if {[llength $pi] != 3} { return {} }
            set elmores {}
            foreach load $loads {
                lappend elmores [get_full_name $load] [sta::find_elmore $driver $load $rf $min_max]
            }
            lappend models [list $rf $min_max $pi $elmores]
        }
    }
    return $models
}

# Setting a pi model drops the Elmore delays of that edge and side, so each
# model is set before its own delays. extra adds to the far capacitance by side.
proc isonzo::apply_models {driver models {extra {min 0.0 max 0.0}}} {
    foreach model $models {
        lassign $model rf min_max pi elmores
        lassign $pi c2 rpi c1
        sta::set_pi_model_cmd $driver $rf $min_max $c2 $rpi [expr {$c1 + [dict get $extra $min_max]}]
        foreach {name elmore} $elmores {
            set load [sta::find_pin $name]
            if {$load ne "NULL"} { sta::set_elmore_cmd $driver $load $rf $min_max $elmore }
        }
    }
}

proc isonzo::keep_models {names} {
    variable saved
    variable in_transaction
    if {!$in_transaction} return
    set delays_found 0
    foreach name $names {
        set net [sta::find_net $name]
        if {$net eq "NULL"} continue
        set name [get_full_name $net]
        if {[dict exists $saved $name]} continue
        set loads [net_loads $net]
        set drivers {}
        foreach driver [net_drivers $net] {
            set models [reduced_models $driver $loads]
            if {![llength $models] && !$delays_found} {
                sta::find_delays
                set delays_found 1
                set models [reduced_models $driver $loads]
            }
            lappend drivers [get_full_name $driver] $models
        }
        dict set saved $name [list [$net capacitance [scene] max] $drivers [load_caps $loads]]
    }
}

proc isonzo::readjust_restored {name} {
    variable restored
    lassign [dict get $restored $name] drivers caps
    set net [sta::find_net $name]
    set now [load_caps [net_loads $net]]
    if {[lsort [dict keys $now]] ne [lsort [dict keys $caps]]} {
        dict unset restored $name
        return
    }
    set extra {min 0.0 max 0.0}
    dict for {pin pair} $now {
        foreach side {min max} before [dict get $caps $pin] after $pair {
            dict set extra $side [expr {[dict get $extra $side] + $after - $before}]
        }
    }
    foreach {driver_name models} $drivers {
        set driver [sta::find_pin $driver_name]
        if {$driver ne "NULL" && [llength $models]} { apply_models $driver $models $extra }
    }
}

proc isonzo::parasitics_hook {event nets} {
    variable saved
    variable restored
    variable restored_at_begin
    variable estimates
    variable estimates_at_begin
    switch $event {
        begin {
            set saved {}
            set estimates_at_begin $estimates
            set restored_at_begin $restored
        }
        before { keep_models $nets }
        after {
            foreach name $nets {
                set net [sta::find_net $name]
                if {$net eq "NULL"} continue
                set name [get_full_name $net]
                if {[dict exists $estimates $name]} {
                    reapply_estimate $name
                } elseif {[dict exists $restored $name]} {
                    readjust_restored $name
                }
            }
        }
        commit { set saved {} }
        undo {
            set estimates $estimates_at_begin
            set restored $restored_at_begin
            set changed {}
            dict for {name record} $saved {
                # a net made inside the transaction is gone again
                set net [sta::find_net $name]
                if {$net eq "NULL"} continue
                lassign $record load drivers caps
                foreach {driver_name models} $drivers {
                    set driver [sta::find_pin $driver_name]
                    if {$driver ne "NULL" && [llength $models]} { apply_models $driver $models }
                }
                if {![dict exists $estimates $name]} { dict set restored $name [list $drivers $caps] }
                # The saved models hold single-precision figures, so the last bits may differ.
                set now [$net capacitance [scene] max]
                if {abs($now - $load) > 1e-6 * abs($load) + 1e-21} { lappend changed "$name ($load F before, $now F after)" }
            }
            set saved {}
            if {[llength $changed]} { error "the undo left other loads on [join $changed {, }]" }
        }
    }
}

# Nets about to be read from SPEF, whose network then rules again.
proc isonzo::forget {names} {
    variable estimates
    variable restored
    foreach name $names {
        set net [sta::find_net $name]
        if {$net eq "NULL"} continue
        dict unset estimates [get_full_name $net]
        dict unset restored [get_full_name $net]
    }
}

# An estimated RC tree for one net: nodes {name farads is_pin} and resistors
# {node node ohms}, node 0 the driver. The reduction follows the timer's own
# (admittance moments for the pi model, downstream capacitance for Elmore), with
# each load pin's Liberty capacitance added at its node.
proc isonzo::estimate {net_name driver_name nodes resistors} {
    variable estimates
    variable restored
    set net [sta::find_net $net_name]
    if {$net eq "NULL"} { error "no net $net_name in the timer" }
    set driver [sta::find_pin $driver_name]
    if {$driver eq "NULL" || $driver ni [net_drivers $net]} { error "$driver_name does not drive $net_name" }
    set loads [net_loads $net]
    foreach node $nodes {
        lassign $node name farads is_pin
        if {!$is_pin || $name eq $driver_name} continue
        if {[sta::find_pin $name] ni $loads} { error "the estimate of $net_name names $name, which is not on it" }
    }
    dict unset restored [get_full_name $net]
    dict set estimates [get_full_name $net] [list $driver_name $nodes $resistors]
    apply_estimate $driver $nodes $resistors
}

# Names may come as the database spells them or as the timer does, so pins are
# compared as objects.
proc isonzo::reapply_estimate {net_name} {
    variable estimates
    lassign [dict get $estimates $net_name] driver_name nodes resistors
    set net [sta::find_net $net_name]
    set driver [sta::find_pin $driver_name]
    if {$net eq "NULL" || $driver eq "NULL" || $driver ni [net_drivers $net]} {
        dict unset estimates $net_name
        return
    }
    # only while the net keeps the pins that the estimate was made for
    set named {}
    foreach node $nodes {
        lassign $node name farads is_pin
        if {$is_pin && $name ne $driver_name} { lappend named [sta::find_pin $name] }
    }
    if {[lsort [net_loads $net]] ne [lsort $named]} {
        dict unset estimates $net_name
        return
    }
    apply_estimate $driver $nodes $resistors
}

proc isonzo::apply_estimate {driver nodes resistors} {
    set count [llength $nodes]
    set neighbours [lrepeat $count {}]
    foreach resistor $resistors {
        lassign $resistor a b ohms
        lset neighbours $a [concat [lindex $neighbours $a] [list [list $b $ohms]]]
        lset neighbours $b [concat [lindex $neighbours $b] [list [list $a $ohms]]]
    }
    # tree order from the driver
    set order {0}
    set parent [lrepeat $count -1]
    set resistance [lrepeat $count 0.0]
    lset parent 0 0
    for {set i 0} {$i < [llength $order]} {incr i} {
        set node [lindex $order $i]
        foreach link [lindex $neighbours $node] {
            lassign $link other ohms
            if {[lindex $parent $other] >= 0} continue
            lset parent $other $node
            lset resistance $other $ohms
            lappend order $other
        }
    }
    if {[llength $order] != $count} { error "the estimate of [get_full_name $driver] is not one connected tree" }

    foreach min_max {min max} {
        set caps {}
        foreach node $nodes {
            lassign $node name farads is_pin
            set cap $farads
            if {$is_pin && $name ne [get_full_name $driver]} {
                set cap [expr {$cap + [pin_cap [sta::find_pin $name] $min_max]}]
            }
            lappend caps $cap
        }
        # moments and downstream capacitance, leaves first
        set y1 $caps
        set y2 [lrepeat $count 0.0]
        set y3 [lrepeat $count 0.0]
        for {set i [expr {$count - 1}]} {$i > 0} {incr i -1} {
            set node [lindex $order $i]
            set up [lindex $parent $node]
            set r [lindex $resistance $node]
            set a [lindex $y1 $node]
            set b [lindex $y2 $node]
            set c [lindex $y3 $node]
            lset y1 $up [expr {[lindex $y1 $up] + $a}]
            lset y2 $up [expr {[lindex $y2 $up] + $b - $r * $a * $a}]
            lset y3 $up [expr {[lindex $y3 $up] + $c - 2 * $r * $a * $b + $r * $r * $a * $a * $a}]
        }
        lassign [list [lindex $y1 0] [lindex $y2 0] [lindex $y3 0]] total second third
        if {$second == 0.0 || $third == 0.0} {
            set pi [list 0.0 0.0 $total]
        } else {
            set c1 [expr {$second * $second / $third}]
            set pi [list [expr {$total - $c1}] [expr {-$third * $third / ($second * $second * $second)}] $c1]
        }
        set elmore [lrepeat $count 0.0]
        set elmores {}
        foreach node [lrange $order 1 end] {
            lset elmore $node [expr {[lindex $elmore [lindex $parent $node]] + [lindex $resistance $node] * [lindex $y1 $node]}]
            lassign [lindex $nodes $node] name farads is_pin
            if {$is_pin} { lappend elmores $name [lindex $elmore $node] }
        }
        foreach rf {rise fall} {
            sta::set_pi_model_cmd $driver $rf $min_max {*}$pi
            foreach {name value} $elmores { sta::set_elmore_cmd $driver [sta::find_pin $name] $rf $min_max $value }
        }
    }
}

# Reply loop

# Replies go through a channel of their own on the same stdout. OpenROAD's own
# stdout channel garbles a line at each 4 kB boundary, which a large reply
# crosses. Each reply starts on a fresh line, in case the tool left one open.
proc isonzo::reply {ok value} {
    variable reply_channel
    if {![info exists reply_channel]} {
        # Appending, since opening for write would empty a log file that stdout goes to. A pipe cannot
        # be opened for appending.
        if {[catch {open /dev/stdout a} reply_channel]} { set reply_channel [open /dev/stdout w] }
        fconfigure $reply_channel -translation lf -encoding utf-8 -buffering full -buffersize 1048576
    }
    flush stdout
    if {$ok} {
        puts $reply_channel "\n@@isonzo {\"ok\":true,\"result\":$value}"
    } else {
        puts $reply_channel "\n@@isonzo {\"ok\":false,\"error\":[jstr $value]}"
    }
    flush $reply_channel
}

proc isonzo::evaluate {script} {
    variable json_procs
    set command ""
    if {[regexp {^\s*([^\s;]+)} $script -> first]} {
        set command [uplevel #0 [list namespace which -command $first]]
    }
    if {[catch { uplevel #0 $script } result]} {
        puts "isonzo: error in: [string range $script 0 400]"
        puts $::errorInfo
        reply 0 $result
        return
    }
    if {$command ne "" && $command in $json_procs} {
        reply 1 [expr {$result eq "" ? "null" : $result}]
    } else {
        reply 1 [jstr $result]
    }
}

# A script with more than one line comes as one line of base64, so that every
# request gets exactly one reply.
proc isonzo::script64 {data} {
    evaluate [encoding convertfrom utf-8 [binary decode base64 $data]]
}

proc isonzo::serve {} {
    fconfigure stdin -translation auto -encoding utf-8
    while {[gets stdin line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {[regexp {^isonzo::script64 (\S+)$} $line -> data]} {
            if {[catch { script64 $data } message]} { reply 0 $message }
            continue
        }
        evaluate $line
    }
}
