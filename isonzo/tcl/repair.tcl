# isonzo repair queries for the coordinator, sourced into the view servers after query.tcl

# Database names of timer objects. The timer prints names without the escapes
# that the database keeps (ctrl.state.out\[1\] against ctrl.state.out[1]), and
# the change list must name database objects.

proc isonzo::db_pin_name {pin} {
    if {[sta::Pin_is_top_level_port $pin]} { return [get_full_name $pin] }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} { return [get_full_name $pin] }
    return [pin_name $term]
}

proc isonzo::db_net_name {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        set term [[block] findBTerm [get_full_name $pin]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { return "" }
        return [[$term getNet] getName]
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return "" }
    return [[$term getNet] getName]
}

# Endpoints below a slack limit (ns), worst first, by database name

proc isonzo::failing_endpoints {min_max limit} {
    set found {}
    foreach pin [sta::endpoints] {
        set slack [sta::pin_property $pin slack_$min_max]
        if {![string is double -strict $slack]} continue
        set slack_ns [expr {[sta::time_ui_sta $slack] * 1e9}]
        if {$slack_ns < $limit} { lappend found [list $slack_ns [db_pin_name $pin]] }
    }
    jlist [lmap item [lsort -real -index 0 $found] {
        jobject pin [jstr [lindex $item 1]] slack [jnum [lindex $item 0]]
    }]
}

isonzo::json_proc isonzo::failing {min_max {limit 0.0}} { failing_endpoints $min_max $limit }

# Endpoint state in one reply, for judging a transaction. Every check of the
# timer walks all pins, about a quarter of a second each at 47,000 cells, so
# each walk is made once: the violation counts are those of the electrical
# lists, and one pass over the endpoints gives the hold list and both counts.

proc isonzo::endpoint_state {hold_limit} {
    set found {}
    set hold_count 0
    set setup_count 0
    foreach pin [sta::endpoints] {
        set slack [sta::pin_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set slack_ns [expr {[sta::time_ui_sta $slack] * 1e9}]
            if {$slack_ns < $hold_limit} { lappend found [list $slack_ns [db_pin_name $pin]] }
            if {$slack < 0} { incr hold_count }
        }
        set slack [sta::pin_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 0} { incr setup_count }
    }
    set hold [jlist [lmap item [lsort -real -index 0 $found] {
        jobject pin [jstr [lindex $item 1]] slack [jnum [lindex $item 0]]
    }]]
    list $hold $hold_count $setup_count
}

proc isonzo::state_summary {electrical hold_count setup_count} {
    set fields {}
    foreach kind {max_slew max_capacitance max_fanout} {
        lappend fields $kind [regexp -all "\"kind\":\"$kind\"" $electrical]
    }
    foreach {side min_max count} [list hold min $hold_count setup max $setup_count] {
        set worst [sta::worst_slack_cmd $min_max]
        set total [sta::total_negative_slack_cmd $min_max]
        lappend fields ${side}_wns [ns [expr {$worst < 0 ? $worst : 0.0}]] \
            ${side}_tns [ns $total] \
            ${side}_count $count \
            ${side}_worst [ns $worst]
    }
    jobject {*}$fields
}

isonzo::json_proc isonzo::judge {{hold_limit 0.0}} {
    set electrical [electrical]
    lassign [endpoint_state $hold_limit] hold hold_count setup_count
    jobject summary [state_summary $electrical $hold_count $setup_count] electrical $electrical hold $hold
}

# Brings the timing up to date without the checks: after an undo, and before a
# move is planned.
isonzo::json_proc isonzo::settle {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    return null
}

# Setup and hold slack of many pins

isonzo::json_proc isonzo::pins_slack {names} {
    set fields {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend fields $name null
            continue
        }
        lappend fields $name [jobject setup [slack_ns $pin max] hold [slack_ns $pin min]]
    }
    jobject {*}$fields
}

# The data pins of the worst path to an endpoint, startpoint first. The clock
# network in front of the launching register is left out.

isonzo::json_proc isonzo::worst_path {name min_max} {
    set pin [sta_pin $name]
    # One path comes back for each path group that reaches the pin, in the groups' order, not by slack: the
    # worst of them is the endpoint's worst path.
    set ends [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return null }
    set end [lindex $ends 0]
    foreach other [lrange $ends 1 end] {
        if {[$other slack] < [$end slack]} { set end $other }
    }
    set path [$end path]
    set pins {}
    foreach item [$path pins] {
        if {[sta::is_clock $item]} break
        set direction [sta::pin_property $item direction]
        set master ""
        set inst ""
        if {![sta::Pin_is_top_level_port $item]} {
            set inst [get_full_name [sta::Pin_instance $item]]
            set cell [sta::Instance_cell [sta::Pin_instance $item]]
            if {$cell ne "NULL"} { set master [sta::Cell_name $cell] }
        }
        if {$inst ne ""} { set inst [[sta::sta_to_db_inst [sta::Pin_instance $item]] getName] }
        lappend pins [jobject pin [jstr [db_pin_name $item]] direction [jstr $direction] \
            inst [jstr $inst] master [jstr $master] net [jstr [db_net_name $item]]]
    }
    jobject slack [ns [$end slack]] pins [jlist [lreverse $pins]]
}

# Placement of instances

isonzo::json_proc isonzo::insts {names} {
    set fields {}
    foreach name $names {
        set inst [lookup_inst $name]
        if {$inst eq "NULL"} {
            lappend fields $name null
            continue
        }
        set origin [$inst getOrigin]
        lappend fields $name [jobject master [jstr [[$inst getMaster] getName]] box [jbox [$inst getBBox]] \
            orient [jstr [$inst getOrient]] origin_x [jnum [microns [lindex $origin 0]]] \
            origin_y [jnum [microns [lindex $origin 1]]] status [jstr [$inst getPlacementStatus]] \
            dont_touch [jbool [$inst isDoNotTouch]]]
    }
    jobject {*}$fields
}

# Master sizes and classes

isonzo::json_proc isonzo::masters {} {
    set fields {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            lappend fields [$master getName] [jobject width [jnum [microns [$master getWidth]]] \
                height [jnum [microns [$master getHeight]]] type [jstr [$master getType]] \
                block [jbool [$master isBlock]]]
        }
    }
    jobject {*}$fields
}

# Instance count and area by master, for the area budget

isonzo::json_proc isonzo::master_counts {} {
    set counts [dict create]
    foreach inst [[block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    set fields {}
    dict for {name count} $counts { lappend fields $name $count }
    jobject {*}$fields
}

# Pin positions of nets, driver first

isonzo::json_proc isonzo::net_pins {names} {
    set block [block]
    set fields {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set xy [iterm_xy $iterm]
            set item [jlist [list [jstr [pin_name $iterm]] [jnum [microns [lindex $xy 0]]] [jnum [microns [lindex $xy 1]]]]]
            if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $item } else { lappend loads $item }
        }
        foreach bterm [$net getBTerms] {
            set xy [bterm_xy $bterm]
            set item [jlist [list [jstr [$bterm getName]] [jnum [microns [lindex $xy 0]]] [jnum [microns [lindex $xy 1]]]]]
            if {[$bterm getIoType] eq "INPUT"} { lappend drivers $item } else { lappend loads $item }
        }
        lappend fields $name [jlist [concat $drivers $loads]]
    }
    jobject {*}$fields
}

# Signal nets with their pin count and routed state, to sample for the wire fit

isonzo::json_proc isonzo::signal_nets {} {
    set found {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        lappend found [jlist [list [jstr [$net getName]] $count]]
    }
    jlist $found
}

# Clocks with their periods (ns)

isonzo::json_proc isonzo::clocks {} {
    set found {}
    foreach clock [all_clocks] {
        lappend found [jobject name [jstr [get_name $clock]] period [ns [$clock period]] \
            virtual [jbool [$clock is_virtual]]]
    }
    jlist $found
}

# Output pins of many instances with their net, for sizing candidates

isonzo::json_proc isonzo::drive_nets {names} {
    set block [block]
    set fields {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend outputs [jstr [$net getName]]
        }
        lappend fields $name [jlist $outputs]
    }
    jobject {*}$fields
}

# Electrical violations, as isonzo::electrical in query.tcl. This OpenSTA prints
# a fanout slack of -1 as blanks, so the slack column may be missing.

# Loads on a net that the written netlist keeps: every instance input but those of
# antenna cells, and the net's output ports

proc isonzo::signal_fanout {net_name} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} { return 0 }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr count
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

# The limits are looked up once a session, before the first check: this
# OpenSTA crashed when the fanout count was the first check that a session
# asked for. Each look-up walks every pin.

proc isonzo::read_limits {} {
    variable limits_read
    if {[info exists limits_read]} return
    sta::max_slew_check_limit
    sta::max_capacitance_check_limit
    sta::max_fanout_check_limit
    set limits_read 1
}

isonzo::json_proc isonzo::electrical {} {
    read_limits
    set found {}
    foreach {kind flag} {max_slew -max_slew max_capacitance -max_capacitance max_fanout -max_fanout} {
        foreach item [violations $kind $flag] {
            lassign $item name limit value
            set pin [sta::find_pin $name]
            set net ""
            set master ""
            if {$pin ne "NULL"} {
                set net [db_net_name $pin]
                set name [db_pin_name $pin]
                if {![sta::Pin_is_top_level_port $pin]} {
                    set term [sta::sta_to_db_pin $pin]
                    if {$term ne "NULL"} { set master [[[$term getInst] getMaster] getName] }
                }
            }
            if {$kind eq "max_fanout" && $net ne ""} {
                # Antenna diodes are physical cells: the written netlist, which sign-off times, leaves them
                # out, so they are no fanout here either.
                set value [signal_fanout $net]
                if {$value <= $limit} continue
            }
            switch $kind {
                max_slew { set limit [ui_ns $limit]; set value [ui_ns $value] }
                max_capacitance { set limit [ui_pf $limit]; set value [ui_pf $value] }
                max_fanout { set limit [jnum $limit]; set value [jnum $value] }
            }
            lappend found [jobject kind [jstr $kind] pin [jstr $name] net [jstr $net] master [jstr $master] \
                value $value limit $limit]
        }
    }
    jlist $found
}

# Signal nets on every pin of an instance

isonzo::json_proc isonzo::inst_nets {name} {
    set inst [find_inst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ni $nets} { lappend nets [$net getName] }
    }
    jstrings $nets
}

# The fanout limit that the checks apply to a net's driver, or null

isonzo::json_proc isonzo::fanout_limit {net_name} {
    sta::max_fanout_check_limit
    sta::redirect_string_begin
    set failed [catch { report_check_types -max_fanout -net $net_name -max_count 1000 -digits 6 -no_line_splits } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+(?:[-\d.eE+]+\s+)?\((VIOLATED|MET)\)\s*$} $line -> limit]} {
            return [jnum $limit]
        }
    }
    return null
}

# dont_touch flags of nets

isonzo::json_proc isonzo::dont_touch_nets {names} {
    set fields {}
    foreach name $names {
        set net [lookup_net $name]
        lappend fields $name [jbool [expr {$net ne "NULL" && [$net isDoNotTouch]}]]
    }
    jobject {*}$fields
}

# Signal pins of an instance with their direction and net

isonzo::json_proc isonzo::inst_pins {name} {
    set inst [find_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [jobject pin [jstr [$mterm getName]] direction [jstr [$iterm getIoType]] \
            net [expr {$net eq "NULL" ? "null" : [jstr [$net getName]]}]]
    }
    jlist $pins
}

# Total load of nets (pF), wire and pins, as this view times them

isonzo::json_proc isonzo::total_loads {names} {
    set scene [scene]
    set fields {}
    foreach name $names {
        set net [sta::find_net $name]
        lappend fields $name [expr {$net eq "NULL" ? "null" : [pf [$net capacitance $scene max]]}]
    }
    jobject {*}$fields
}

# Limits of every pin on a net, as isonzo::net_limits in query.tcl, but keyed by
# database names. The report prints timer names, so a pin of an instance with
# escaped brackets in its name would otherwise lose its limit.

proc isonzo::net_limits {net_name} {
    set limits {}
    foreach {kind flag} {max_slew -max_slew max_capacitance -max_capacitance} {
        sta::redirect_string_begin
        set failed [catch { report_check_types $flag -net $net_name -max_count 100000 -digits 6 -no_line_splits } message]
        set text [sta::redirect_string_end]
        if {$failed} { error $message }
        foreach line [split $text \n] {
            if {[regexp {^\s*(\S+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name limit]} {
                set pin [sta::find_pin $name]
                if {$pin ne "NULL"} { set name [db_pin_name $pin] }
                dict set limits $name $kind $limit
            }
        }
    }
    return $limits
}

# Wire capacitance of nets (pF), as this view's parasitics give it

isonzo::json_proc isonzo::wire_loads {names} {
    set scene [scene]
    set fields {}
    foreach name $names {
        set net [sta::find_net $name]
        lappend fields $name [expr {$net eq "NULL" ? "null" : [pf [$net wire_capacitance $scene max]]}]
    }
    jobject {*}$fields
}

# One pin of a check as a JSON object, by database names and in ns or pF

proc isonzo::check_record {kind pin limit value net extra} {
    set master ""
    if {![sta::Pin_is_top_level_port $pin]} {
        set term [sta::sta_to_db_pin $pin]
        if {$term ne "NULL"} { set master [[[$term getInst] getMaster] getName] }
    }
    if {$kind eq "max_slew"} {
        set limit [ui_ns $limit]
        set value [ui_ns $value]
    } else {
        set limit [ui_pf $limit]
        set value [ui_pf $value]
    }
    jobject kind [jstr $kind] pin [jstr [db_pin_name $pin]] net [jstr $net] master [jstr $master] \
        value $value limit $limit {*}$extra
}

# Pins whose slew or load lies above a fraction of its limit without violating
# it, worst first, within the count worst pins of each check

proc isonzo::near_electrical {fraction count} {
    set found {}
    foreach {kind flag} {max_slew -max_slew max_capacitance -max_capacitance} {
        foreach item [check_lines $flag MET [list -max_count $count]] {
            lassign $item name limit value
            if {$value <= $fraction * $limit} continue
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} continue
            lappend found [check_record $kind $pin $limit $value [db_net_name $pin] {near true}]
        }
    }
    return $found
}

# isonzo::judge with the pins near their electrical limits as well, marked near

isonzo::json_proc isonzo::judge_near {hold_limit fraction {count 1000}} {
    set electrical [electrical]
    lassign [endpoint_state $hold_limit] hold hold_count setup_count
    set summary [state_summary $electrical $hold_count $setup_count]
    set near [near_electrical $fraction $count]
    if {[llength $near]} {
        set electrical "[string range $electrical 0 end-1][expr {$electrical eq {[]} ? {} : {,}}][join $near ,]\]"
    }
    jobject summary $summary electrical $electrical hold $hold
}

# Slew and load of every pin on some nets against its limit, by database names,
# for the guard on the nets that a trial changes. Nets that the database lacks
# are left out.

isonzo::json_proc isonzo::nets_loading {names} {
    read_limits
    set block [block]
    set found {}
    foreach name $names {
        if {[$block findNet $name] eq "NULL"} continue
        foreach {kind flag} {max_slew -max_slew max_capacitance -max_capacitance} {
            foreach item [check_lines $flag {VIOLATED MET} [list -net $name -max_count 100000]] {
                lassign $item pin_name limit value
                set pin [sta::find_pin $pin_name]
                if {$pin eq "NULL"} { error "no pin $pin_name in the timer, from the $kind check of $name" }
                lappend found [check_record $kind $pin $limit $value $name {}]
            }
        }
    }
    jlist $found
}
