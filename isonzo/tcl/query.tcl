# isonzo timing and database queries, each returning JSON

proc isonzo::microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc isonzo::jbox {box} {
    jlist [list [jnum [microns [$box xMin]]] [jnum [microns [$box yMin]]] \
        [jnum [microns [$box xMax]]] [jnum [microns [$box yMax]]]]
}

# STA reports in the library's units, which need not be ns and pF.
proc isonzo::ui_ns {value} {
    if {![string is double -strict $value]} { return null }
    jnum [expr {[sta::time_ui_sta $value] * 1e9}]
}

proc isonzo::ui_pf {value} {
    if {![string is double -strict $value]} { return null }
    jnum [expr {[sta::capacitance_ui_sta $value] * 1e12}]
}

proc isonzo::scene {} { sta::cmd_scene }

proc isonzo::sta_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no pin $name in the timer" }
    return $pin
}

proc isonzo::slack_ns {pin min_max} {
    ui_ns [sta::pin_property $pin slack_$min_max]
}

# Summary figures of the view

isonzo::json_proc isonzo::summary {} {
    # The limits are looked up first. This OpenSTA crashed when the fanout count
    # was the first check that a session asked for.
    sta::max_slew_check_limit
    sta::max_capacitance_check_limit
    sta::max_fanout_check_limit
    set fields [list \
        max_slew [llength [violations max_slew -max_slew]] \
        max_capacitance [llength [violations max_capacitance -max_capacitance]] \
        max_fanout [sta::max_fanout_violation_count]]
    foreach {side min_max} {hold min setup max} {
        set worst [sta::worst_slack_cmd $min_max]
        set total [sta::total_negative_slack_cmd $min_max]
        lappend fields ${side}_wns [ns [expr {$worst < 0 ? $worst : 0.0}]] \
            ${side}_tns [ns $total] \
            ${side}_count [sta::endpoint_violation_count $min_max] \
            ${side}_worst [ns $worst]
    }
    jobject {*}$fields
}

# Electrical violations

proc isonzo::check_report {flags} {
    sta::redirect_string_begin
    set failed [catch { report_check_types {*}$flags -violators -digits 6 -no_line_splits } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# Lines of a slew or load check report as {pin limit value status}, in the
# timer's names and units, for the given statuses

proc isonzo::check_lines {flag statuses options} {
    sta::redirect_string_begin
    set failed [catch { report_check_types $flag {*}$options -digits 6 -no_line_splits } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name limit value slack status]} continue
        if {$status ni $statuses} continue
        lappend found [list $name $limit $value $status]
    }
    return $found
}

# Pins over a limit as {pin limit value}. The timer's violator list and counts
# take a load slack within 1 fF of zero as met (a fuzzy compare in farads),
# where sign-off counts it: a 64.69 fF SRAM output against 64 was missed so. Slew
# and load are read from the worst pins until a met one shows.

proc isonzo::violations {kind flag} {
    if {$kind eq "max_fanout"} {
        set found {}
        foreach line [split [check_report $flag] \n] {
            set line [string trim $line]
            if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(max|min) (slew|capacitance|fanout)$} $line]
                || [regexp {^Pin\s+Limit} $line]} continue
            # the fanout report leaves its slack column empty
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(?:(\S+)\s+)?\(VIOLATED\)$} $line -> name limit value]} {
                error "unparsed line in the $kind report: $line"
            }
            lappend found [list $name $limit $value]
        }
        return $found
    }
    for {set count 256} {1} {set count [expr {$count * 8}]} {
        set lines [check_lines $flag {VIOLATED MET} [list -max_count $count]]
        set found {}
        foreach item $lines {
            if {[lindex $item 3] eq "VIOLATED"} { lappend found [lrange $item 0 2] }
        }
        if {[llength $found] < [llength $lines] || [llength $lines] < $count} { return $found }
    }
}

proc isonzo::pin_net_name {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        set net [[block] findBTerm [get_full_name $pin]]
        if {$net ne "NULL"} { set net [$net getNet] }
        return [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set net [sta::Pin_net $pin]
    return [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
}

isonzo::json_proc isonzo::electrical {} {
    sta::max_slew_check_limit
    sta::max_capacitance_check_limit
    sta::max_fanout_check_limit
    set found {}
    foreach {kind flag} {max_slew -max_slew max_capacitance -max_capacitance max_fanout -max_fanout} {
        foreach item [violations $kind $flag] {
            lassign $item name limit value
            set pin [sta::find_pin $name]
            set net [expr {$pin eq "NULL" ? "" : [pin_net_name $pin]}]
            switch $kind {
                max_slew { set limit [ui_ns $limit]; set value [ui_ns $value] }
                max_capacitance { set limit [ui_pf $limit]; set value [ui_pf $value] }
                max_fanout { set limit [jnum $limit]; set value [jnum $value] }
            }
            lappend found [jobject kind [jstr $kind] pin [jstr $name] net [jstr $net] value $value limit $limit]
        }
    }
    jlist $found
}

# Endpoints below a slack limit (ns), worst first

proc isonzo::endpoints_below {min_max limit} {
    set found {}
    foreach pin [sta::endpoints] {
        set slack [sta::pin_property $pin slack_$min_max]
        if {![string is double -strict $slack]} continue
        set slack_ns [expr {[sta::time_ui_sta $slack] * 1e9}]
        if {$slack_ns < $limit} { lappend found [list $slack_ns [get_full_name $pin]] }
    }
    jlist [lmap item [lsort -real -index 0 $found] {
        jobject pin [jstr [lindex $item 1]] slack [jnum [lindex $item 0]]
    }]
}

isonzo::json_proc isonzo::hold_endpoints {{limit 0.0}} { endpoints_below min $limit }

isonzo::json_proc isonzo::setup_endpoints {{limit 0.0}} { endpoints_below max $limit }

isonzo::json_proc isonzo::pin_slack {name} {
    set pin [sta_pin $name]
    jobject setup [slack_ns $pin max] hold [slack_ns $pin min]
}

# One net: its driver, its sinks and their limits

proc isonzo::iterm_xy {iterm} {
    set found [$iterm getAvgXY]
    if {[lindex $found 0]} { return [lrange $found 1 2] }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc isonzo::bterm_xy {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Limits of every pin on a net, as the checks see them (Liberty and SDC alike).
proc isonzo::net_limits {net_name} {
    set limits {}
    foreach {kind flag} {max_slew -max_slew max_capacitance -max_capacitance} {
        sta::redirect_string_begin
        set failed [catch { report_check_types $flag -net $net_name -max_count 100000 -digits 6 -no_line_splits } message]
        set text [sta::redirect_string_end]
        if {$failed} { error $message }
        foreach line [split $text \n] {
            if {[regexp {^\s*(\S+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name limit]} {
                dict set limits $name $kind $limit
            }
        }
    }
    return $limits
}

# Period of the clock that captures the worst setup or recovery path at a pin, in ns, or null for a pin
# with no constrained path. A path that ends at no clock takes the mode's shortest period. The path ends
# are read before anything else asks the timer, since a later search frees them (this OpenSTA crashed on
# a path end held across a slack query).

proc isonzo::capture_period {pin} {
    set slack [sta::pin_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} { return null }
    set slack [sta::time_ui_sta $slack]
    set worst {}
    foreach how {-to -through} {
        foreach end [find_timing_paths $how $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
            set clock [$end target_clk]
            set period [expr {$clock eq "NULL" ? "" : [$clock period]}]
            set item [list [$end slack] $period]
            if {$worst eq "" || [lindex $item 0] < [lindex $worst 0]
                || ([lindex $item 0] == [lindex $worst 0] && $period ne "" && ([lindex $worst 1] eq ""
                    || $period < [lindex $worst 1]))} {
                set worst $item
            }
        }
        # an endpoint's own check is its worst path unless a path through it is worse
        if {$worst ne "" && [lindex $worst 0] <= $slack + 1e-15} break
    }
    if {$worst eq ""} { return null }
    set period [lindex $worst 1]
    if {$period eq "" || $period <= 0} { set period [shortest_period] }
    return [ns $period]
}

proc isonzo::shortest_period {} {
    set shortest ""
    foreach clock [all_clocks] {
        set period [$clock period]
        if {[$clock is_virtual] || $period <= 0} continue
        if {$shortest eq "" || $period < $shortest} { set shortest $period }
    }
    return $shortest
}

isonzo::json_proc isonzo::net {name {periods 1}} {
    set block [block]
    set net [find_net $name]
    set scene [scene]
    set sta_net [sta::find_net $name]
    set limits [net_limits $name]
    set driver ""
    set driver_master ""
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin_name [pin_name $iterm]
        if {[$iterm getIoType] eq "OUTPUT" && $driver eq ""} {
            set driver $pin_name
            set driver_master [$master getName]
            continue
        }
        lappend pins [list $pin_name [iterm_xy $iterm] [$master getName] [[$iterm getInst] isDoNotTouch] [$master isBlock]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set driver_master ""
            continue
        }
        lappend pins [list [$bterm getName] [bterm_xy $bterm] "" 0 0]
    }

    set sinks {}
    foreach item $pins {
        lassign $item pin_name xy master dont_touch macro
        set pin [sta::find_pin $pin_name]
        set cap null
        if {$pin ne "NULL" && ![sta::Pin_is_top_level_port $pin]} {
            set port [sta::Pin_liberty_port $pin]
            if {$port ne "NULL"} { set cap [pf [$port capacitance $scene max]] }
        }
        set max_slew null
        if {[dict exists $limits $pin_name max_slew]} { set max_slew [ui_ns [dict get $limits $pin_name max_slew]] }
        set slack null
        set hold null
        set period null
        if {$pin ne "NULL"} {
            set slack [slack_ns $pin max]
            set hold [slack_ns $pin min]
            if {$periods} { set period [capture_period $pin] }
        }
        lappend sinks [jobject name [jstr $pin_name] x [jnum [microns [lindex $xy 0]]] y [jnum [microns [lindex $xy 1]]] \
            master [jstr $master] cap $cap max_slew $max_slew slack $slack hold_slack $hold period $period \
            dont_touch [jbool $dont_touch] macro [jbool $macro]]
    }

    set driver_xy {0 0}
    set driver_limit null
    set driver_slew_limit null
    if {$driver ne ""} {
        set term [find_pin $driver]
        set driver_xy [expr {[is_port $term] ? [bterm_xy $term] : [iterm_xy $term]}]
        if {[dict exists $limits $driver max_capacitance]} { set driver_limit [ui_pf [dict get $limits $driver max_capacitance]] }
        if {[dict exists $limits $driver max_slew]} { set driver_slew_limit [ui_ns [dict get $limits $driver max_slew]] }
    }
    set wire null
    set total null
    set clock 0
    if {$sta_net ne "NULL"} {
        set wire [pf [$sta_net wire_capacitance $scene max]]
        set total [pf [$sta_net capacitance $scene max]]
        if {$driver ne ""} {
            set driver_pin [sta::find_pin $driver]
            if {$driver_pin ne "NULL"} { set clock [sta::is_clock $driver_pin] }
        }
    }
    set clock [expr {$clock || [$net getSigType] eq "CLOCK"}]
    jobject name [jstr $name] driver [jstr $driver] driver_master [jstr $driver_master] \
        driver_x [jnum [microns [lindex $driver_xy 0]]] driver_y [jnum [microns [lindex $driver_xy 1]]] \
        driver_max_capacitance $driver_limit driver_max_slew $driver_slew_limit \
        sinks [jlist $sinks] wire_capacitance $wire total_capacitance $total \
        signal_type [jstr [$net getSigType]] dont_touch [jbool [$net isDoNotTouch]] clock [jbool $clock]
}

# Timing at every pin of some nets, to compare before and after an edit

isonzo::json_proc isonzo::net_timing {names} {
    set scene [scene]
    # vertex slews are read as stored, so bring the whole timing up to date first
    sta::find_timing_cmd 0
    set nets {}
    foreach name $names {
        set net [sta::find_net $name]
        if {$net eq "NULL"} continue
        set pins {}
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            set values {}
            foreach vertex [$pin vertices] {
                if {$vertex eq "NULL"} continue
                foreach min_max {max min} {
                    foreach rf {rise fall} {
                        lappend values [ns [$vertex slew $rf $min_max]]
                        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
                        lappend values [expr {$path eq "NULL" ? "null" : [ns [$path arrival]]}]
                    }
                }
            }
            lappend pins [get_full_name $pin] [jlist $values]
        }
        $iterator finish
        lappend nets $name [jobject load [pf [$net capacitance $scene max]] pins [jobject {*}$pins]]
    }
    jobject {*}$nets
}

# The floor for the site search

isonzo::json_proc isonzo::floor {} {
    variable fill_masters
    set block [block]
    set rows {}
    foreach row [$block getRows] {
        set site [$row getSite]
        set origin [$row getOrigin]
        lappend rows [jobject name [jstr [$row getName]] x [jnum [microns [lindex $origin 0]]] \
            y [jnum [microns [lindex $origin 1]]] site_width [jnum [microns [$site getWidth]]] \
            site_height [jnum [microns [$site getHeight]]] count [$row getSiteCount] \
            orient [jstr [$row getOrient]] spacing [jnum [microns [$row getSpacing]]]]
    }
    set placed {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set fill [expr {[$master getType] eq "CORE_SPACER"
            && (![llength $fill_masters] || [$master getName] in $fill_masters) && ![$inst isDoNotTouch]}]
        set box [jbox [$inst getBBox]]
        lappend placed [jobject name [jstr [$inst getName]] master [jstr [$master getName]] box $box \
            fill [jbool $fill] status [jstr [$inst getPlacementStatus]]]
        if {[$master isBlock]} {
            set halo [$inst getHalo]
            set halo_box null
            if {$halo ne "NULL"} {
                set inner [$inst getBBox]
                set halo_box [jlist [list [jnum [microns [expr {[$inner xMin] - [$halo xMin]}]]] \
                    [jnum [microns [expr {[$inner yMin] - [$halo yMin]}]]] \
                    [jnum [microns [expr {[$inner xMax] + [$halo xMax]}]]] \
                    [jnum [microns [expr {[$inner yMax] + [$halo yMax]}]]]]]
            }
            lappend macros [jobject name [jstr [$inst getName]] box $box halo $halo_box]
        }
    }
    set blockages [lmap blockage [$block getBlockages] { jbox [$blockage getBBox] }]
    jobject die [jbox [$block getDieArea]] core [jbox [$block getCoreArea]] rows [jlist $rows] \
        placed [jlist $placed] macros [jlist $macros] blockages [jlist $blockages]
}

# Parasitics

proc isonzo::annotate {path} {
    read_parasitics $path
    return $path
}

# Instances with master and placement, nets with their pins, to compare two
# databases (a run against its replay, a transaction against its undo)

isonzo::json_proc isonzo::design_state {} {
    set block [block]
    set insts {}
    foreach inst [$block getInsts] {
        set location [$inst getLocation]
        lappend insts [jlist [list [jstr [$inst getName]] [jstr [[$inst getMaster] getName]] \
            [lindex $location 0] [lindex $location 1] [jstr [$inst getOrient]] [jstr [$inst getPlacementStatus]]]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [pin_name $iterm] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        lappend nets [jlist [list [jstr [$net getName]] [jstr [$net getSigType]] [jstrings [lsort $pins]]]]
    }
    jobject insts [jlist $insts] nets [jlist $nets]
}

isonzo::json_proc isonzo::transaction_nets {} {
    variable touched_nets
    variable touched_mark
    variable in_transaction
    if {!$in_transaction} { return {[]} }
    jstrings [lrange $touched_nets $touched_mark end]
}

# Driver pins whose nets have no parasitics, or lack a node for some pin. A net
# with an estimate counts as annotated. Every net that an edit touched should be
# annotated again before the views are read.
isonzo::json_proc isonzo::unannotated {} {
    variable estimates
    sta::redirect_string_begin
    set failed [catch { report_parasitic_annotation -report_unannotated } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    set estimated [dict create]
    dict for {net estimate} $estimates { dict set estimated [lindex $estimate 0] 1 }
    set found [dict create unannotated {} partial {}]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
            if {![dict exists $estimated $pin]} { dict lappend found $section $pin }
        } elseif {![regexp {^(  \S+)?\s*$} $line]} {
            error "unparsed line in the annotation report: $line"
        }
    }
    jobject unannotated [jstrings [dict get $found unannotated]] partial [jstrings [dict get $found partial]]
}

# The pi model and Elmore delays that the timer uses for a net's driver, by edge
# and side: {rise_max: {c2, rpi, c1, elmore: {load: s}}, ...} in F, ohm and s
isonzo::json_proc isonzo::reduced {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL"} { error "no net $name in the timer" }
    sta::find_delays
    set driver [lindex [net_drivers $net] 0]
    if {$driver eq ""} { error "$name has no driver" }
    set fields {}
    foreach model [reduced_models $driver [net_loads $net]] {
        lassign $model rf min_max pi elmores
        lassign $pi c2 rpi c1
        set delays {}
        foreach {load value} $elmores { lappend delays $load [jnum $value] }
        lappend fields ${rf}_$min_max [jobject c2 [jnum $c2] rpi [jnum $rpi] c1 [jnum $c1] elmore [jobject {*}$delays]]
    }
    jobject {*}$fields
}

# Every instance with exactly one signal input and one signal output, and every
# signal net with its driver and loads, in one reply, for reading buffer trees.
# Pins are named as the database names them. Clock nets are the timer's clock
# network, as isonzo::net flags them.

isonzo::json_proc isonzo::buffer_graph {} {
    set block [block]
    set clock_nets [dict create]
    # this OpenROAD gives the clock network's nets as database nets
    foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

    set shapes [dict create]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $shapes $master_name]} {
            set pins {}
            if {![$master isBlock]} {
                set pins [list [signal_terms $master INPUT] [signal_terms $master OUTPUT]]
            }
            dict set shapes $master_name $pins
        }
        set pins [dict get $shapes $master_name]
        if {![llength $pins]} continue
        lassign $pins inputs outputs
        if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
        set input [$inst findITerm [lindex $inputs 0]]
        set output [$inst findITerm [lindex $outputs 0]]
        set input_net [$input getNet]
        set output_net [$output getNet]
        if {$input_net eq "NULL" || $output_net eq "NULL"} continue
        set name [$inst getName]
        set xy [iterm_xy $input]
        lappend cells [jobject name [jstr $name] master [jstr $master_name] \
            input_pin [jstr $name/[lindex $inputs 0]] output_pin [jstr $name/[lindex $outputs 0]] \
            input_net [jstr [$input_net getName]] output_net [jstr [$output_net getName]] \
            x [jnum [microns [lindex $xy 0]]] y [jnum [microns [lindex $xy 1]]] \
            dont_touch [jbool [$inst isDoNotTouch]]]
    }

    set nets {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND} || [$net isSpecial]} continue
        set name [$net getName]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm getIoType] eq "OUTPUT" && $driver eq ""} {
                set driver $pin
            } else {
                lappend loads [jstr $pin]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && $driver eq ""} {
                set driver [$bterm getName]
            } else {
                lappend loads [jstr [$bterm getName]]
            }
        }
        set clock [expr {$type eq "CLOCK" || [dict exists $clock_nets $name]}]
        lappend nets [jobject name [jstr $name] driver [jstr $driver] loads [jlist $loads] \
            clock [jbool $clock] dont_touch [jbool [$net isDoNotTouch]]]
    }
    jobject cells [jlist $cells] nets [jlist $nets]
}

# isonzo::net of several nets, in their order

isonzo::json_proc isonzo::nets {names} {
    jlist [lmap name $names { net $name }]
}
