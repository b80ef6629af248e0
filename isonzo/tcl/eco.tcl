# isonzo change-list procedures, shared by view servers, routing sessions and replay

namespace eval isonzo {
    # nets whose pins changed or moved, for the routing session
    variable touched_nets {}
    variable touched_mark 0
    variable in_transaction 0
    variable round 0
    # set by the session that loads the start database
    variable start_sha256 ""
    # fill masters that remove_fill may take out; empty means every CORE_SPACER
    variable fill_masters {}
    # a command that view servers set to keep the timer's parasitics in step
    variable hook ""
    # the round's edits by number, for the routing step: the numbers undone, the nets that each edit touched
    # (kept only where record_edits is set), and the untouched nets that retries route along
    variable edit_count 0
    variable undone {}
    variable record_edits 0
    variable edit_nets {}
    variable retry_nets {}
}

# Lookups

proc isonzo::block {} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no database is loaded" }
    return $block
}

proc isonzo::dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# The database keeps a backslash before a bracket that is part of a flat name
# (copy\[3\].u1), where the timer prints the name without it. Both are taken.
proc isonzo::db_name {name} {
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} escaped
    regsub -all {(^|[^\\])([][])} $escaped {\1\\\2} escaped
    return $escaped
}

proc isonzo::lookup_inst {name} {
    set block [block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [db_name $name]] }
    return $inst
}

proc isonzo::find_inst {name} {
    set inst [lookup_inst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc isonzo::lookup_net {name} {
    set block [block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [db_name $name]] }
    return $net
}

proc isonzo::find_net {name} {
    set net [lookup_net $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc isonzo::find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

# A pin given as inst/pin or as a port name. Instance names may hold slashes,
# so the pin name is what follows the last one.
proc isonzo::find_pin {name} {
    set block [block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} { return $port }
    set cut [string last / $name]
    if {$cut < 0} { error "no port or pin $name" }
    set inst [lookup_inst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "no instance for pin $name" }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} { error "no pin $name" }
    return $iterm
}

proc isonzo::is_port {pin} { string match "*dbBTerm*" $pin }

proc isonzo::pin_name {pin} {
    if {[is_port $pin]} { return [$pin getName] }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc isonzo::signal_terms {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend found [$mterm getName] }
    }
    return $found
}

# Checks

proc isonzo::check_net {net} {
    if {[$net isDoNotTouch]} { error "net [$net getName] is dont_touch" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "net [$net getName] is a supply net" }
}

proc isonzo::check_inst {inst} {
    if {[$inst isDoNotTouch]} { error "instance [$inst getName] is dont_touch" }
    if {[[$inst getMaster] isBlock]} { error "instance [$inst getName] is a macro" }
}

# A load may sit on a macro, since a macro's inputs are repaired from the net
# side, but never on a dont_touch instance.
proc isonzo::check_load {pin} {
    if {[is_port $pin]} {
        if {[$pin getIoType] ne "OUTPUT"} { error "port [$pin getName] is no load" }
        return
    }
    set inst [$pin getInst]
    if {[$inst isDoNotTouch]} { error "instance [$inst getName] is dont_touch" }
    if {[$pin getIoType] ne "INPUT"} { error "pin [pin_name $pin] is no load" }
}

proc isonzo::check_free_name {kind name} {
    set block [block]
    if {$kind eq "inst" && [$block findInst $name] ne "NULL"} { error "instance $name exists" }
    if {$kind eq "net" && [$block findNet $name] ne "NULL"} { error "net $name exists" }
}

# Edits

proc isonzo::notify {event {nets {}}} {
    variable hook
    if {$hook ne ""} { {*}$hook $event $nets }
}

proc isonzo::touch {args} {
    variable touched_nets
    variable record_edits
    variable edit_nets
    variable edit_count
    foreach name $args {
        if {$name ne "" && $name ni $touched_nets} { lappend touched_nets $name }
        if {$record_edits && $name ne ""} { dict lappend edit_nets $edit_count $name }
    }
    notify after $args
}

# Counts an edit of the round and tells whether an undo line names it.
proc isonzo::skip_edit {} {
    variable edit_count
    variable undone
    incr edit_count
    return [expr {$edit_count in $undone}]
}

proc isonzo::connect {pin net} {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
}

proc isonzo::start {sha256} {
    variable start_sha256
    if {$start_sha256 eq ""} { error "the start database is unknown, so the change list cannot be checked against it" }
    if {![string equal -nocase $start_sha256 $sha256]} {
        error "the change list was made on another start database ($sha256, this one is $start_sha256)"
    }
}

# The routing sessions take their thread count from the command line; the line records it for replay.
proc isonzo::route_threads {count} {
    if {![string is integer -strict $count] || $count < 1} { error "route_threads needs a positive count, not $count" }
}

# The routing session and replay run each round's lines in a session of its own,
# so the brackets only keep count.
proc isonzo::round_begin {number} {
    variable round
    variable edit_count
    variable undone
    variable edit_nets
    variable retry_nets
    set round $number
    set edit_count 0
    set undone {}
    set edit_nets {}
    set retry_nets {}
}

# The routing step's decisions. A retry's box is read by the session before its grid is built; here its nets are
# kept, and the session destroys their wires with the round's.
proc isonzo::retry {net x0 y0 x1 y1 nets} {
    variable retry_nets
    foreach name $nets {
        if {$name ni $retry_nets} { lappend retry_nets $name }
    }
}

proc isonzo::undo {edit} {
    variable undone
    variable edit_count
    if {$edit_count > 0} { error "isonzo::undo $edit comes after the round's first edit" }
    lappend undone $edit
}

proc isonzo::round_end {number} {
    variable round
    if {$number != $round} { error "round_end $number closes round $round" }
}

# Fill by row, built once per session. Entries hold names, not handles, because
# an undo brings back a removed fill cell as a new object.
proc isonzo::fill_rows {} {
    variable fill_masters
    variable fill_index
    if {[info exists fill_index]} { return $fill_index }
    set fill_index [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} continue
        if {[llength $fill_masters] && [$master getName] ni $fill_masters} continue
        set box [$inst getBBox]
        dict lappend fill_index [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
    }
    return $fill_index
}

proc isonzo::remove_fill {x0 y0 x1 y1} {
    variable edit_count
    variable undone
    if {($edit_count + 1) in $undone} { return {} }
    set block [block]
    lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] left bottom right top
    set removed {}
    dict for {row_bottom cells} [fill_rows] {
        if {$row_bottom >= $top} continue
        foreach cell $cells {
            lassign $cell cell_left cell_right cell_top name
            if {$cell_top <= $bottom || $cell_left >= $right || $cell_right <= $left} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            lappend removed $name
            odb::dbInst_destroy $inst
        }
    }
    return $removed
}

# A port is named after its net, so an output port among the loads keeps IN_NET.
# The new cell then drives IN_NET with the listed loads, and the driver and the
# other loads move onto OUT_NET. This is how OpenROAD buffers a port, and the
# written Verilog needs no assign statement.
proc isonzo::insert_cell {name master_name in_net out_net x y orient loads} {
    if {[skip_edit]} { return {} }
    set block [block]
    set master [find_master $master_name]
    set input_net [find_net $in_net]
    check_net $input_net
    check_free_name inst $name
    check_free_name net $out_net
    set inputs [signal_terms $master INPUT]
    set outputs [signal_terms $master OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "$master_name is no buffer, inverter or delay cell"
    }
    set pins {}
    set ports 0
    foreach load $loads {
        set pin [find_pin $load]
        check_load $pin
        if {[$pin getNet] ne $input_net} { error "$load is not on $in_net" }
        lappend pins $pin
        incr ports [is_port $pin]
    }
    set stay {}
    if {$ports} {
        foreach port [$input_net getBTerms] {
            if {$port ni $pins} { error "port [$port getName] would leave $in_net, which must keep every port" }
        }
        foreach iterm [$input_net getITerms] {
            if {$iterm ni $pins} {
                if {[[$iterm getInst] isDoNotTouch]} { error "instance [[$iterm getInst] getName] is dont_touch" }
                lappend stay $iterm
            }
        }
    }

    notify before [list $in_net]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block $out_net]
    $output_net setSigType [$input_net getSigType]
    if {$ports} {
        foreach iterm $stay { connect $iterm $output_net }
        [$inst findITerm [lindex $inputs 0]] connect $output_net
        [$inst findITerm [lindex $outputs 0]] connect $input_net
    } else {
        [$inst findITerm [lindex $inputs 0]] connect $input_net
        [$inst findITerm [lindex $outputs 0]] connect $output_net
        foreach pin $pins { connect $pin $output_net }
    }
    touch $in_net $out_net
    return $name
}

proc isonzo::remove_cell {name} {
    if {[skip_edit]} { return {} }
    set block [block]
    set inst [find_inst $name]
    check_inst $inst
    set master [$inst getMaster]
    set inputs [signal_terms $master INPUT]
    set outputs [signal_terms $master OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { error "$name is no buffer or inverter" }
    set input_net [[$inst findITerm [lindex $inputs 0]] getNet]
    set output_net [[$inst findITerm [lindex $outputs 0]] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} { error "$name is not connected on both sides" }
    check_net $input_net
    check_net $output_net
    set input_ports [llength [$input_net getBTerms]]
    set output_ports [llength [$output_net getBTerms]]
    if {$input_ports && $output_ports} { error "$name joins two ports" }

    # A net that reaches a port keeps its name, because the port is named after it.
    if {$output_ports} {
        set keep $output_net
        set drop $input_net
    } else {
        set keep $input_net
        set drop $output_net
    }
    foreach iterm [$drop getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[[$iterm getInst] isDoNotTouch]} { error "instance [[$iterm getInst] getName] is dont_touch" }
    }
    set moved {}
    foreach iterm [$drop getITerms] {
        if {[$iterm getInst] ne $inst} { lappend moved $iterm }
    }
    set ports [$drop getBTerms]
    set kept [$keep getName]
    notify before [list $kept [$drop getName]]
    odb::dbInst_destroy $inst
    foreach iterm $moved { connect $iterm $keep }
    foreach port $ports { connect $port $keep }
    set dropped [$drop getName]
    odb::dbNet_destroy $drop
    touch $kept $dropped
    return $dropped
}

# With X Y ORIENT the cell goes to that lower-left corner and orientation, for a
# larger cell that has no free sites beside it.
proc isonzo::resize {name master_name args} {
    if {[skip_edit]} { return {} }
    if {[llength $args] ni {0 3}} { error "isonzo::resize NAME MASTER ?X Y ORIENT?" }
    set inst [find_inst $name]
    check_inst $inst
    set master [find_master $master_name]
    set origin [$inst getOrigin]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net isDoNotTouch]} { error "net [$net getName] is dont_touch" }
        lappend nets [$net getName]
    }
    notify before $nets
    if {![$inst swapMaster $master]} { error "$master_name cannot replace [[$inst getMaster] getName] on $name" }
    if {[llength $args]} {
        lassign $args x y orient
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
    } else {
        $inst setOrigin {*}$origin
    }
    touch {*}$nets
    return $name
}

proc isonzo::move_loads {net_name loads} {
    if {[skip_edit]} { return {} }
    set net [find_net $net_name]
    check_net $net
    set pins {}
    foreach load $loads {
        set pin [find_pin $load]
        check_load $pin
        # a port would leave behind a net named after it
        if {[is_port $pin]} { error "port $load moves only with insert_cell or remove_cell" }
        set from [$pin getNet]
        if {$from ne "NULL"} { check_net $from }
        lappend pins $pin
    }
    set nets [list $net_name]
    foreach pin $pins {
        set from [$pin getNet]
        if {$from ne "NULL" && [$from getName] ni $nets} { lappend nets [$from getName] }
    }
    notify before $nets
    foreach pin $pins {
        if {[$pin getNet] ne $net} { connect $pin $net }
    }
    touch {*}$nets
    return $net_name
}

proc isonzo::swap_pins {name pin_a pin_b} {
    if {[skip_edit]} { return {} }
    set inst [find_inst $name]
    check_inst $inst
    set first [$inst findITerm $pin_a]
    set second [$inst findITerm $pin_b]
    if {$first eq "NULL" || $second eq "NULL"} { error "$name has no pin $pin_a or $pin_b" }
    if {[$first getIoType] ne "INPUT" || [$second getIoType] ne "INPUT"} { error "$pin_a and $pin_b of $name must be inputs" }
    set net_a [$first getNet]
    set net_b [$second getNet]
    if {$net_a eq "NULL" || $net_b eq "NULL"} { error "$name/$pin_a or $name/$pin_b is unconnected" }
    check_net $net_a
    check_net $net_b
    notify before [list [$net_a getName] [$net_b getName]]
    $first disconnect
    $second disconnect
    $first connect $net_b
    $second connect $net_a
    touch [$net_a getName] [$net_b getName]
    return $name
}

# Transactions on odb's ECO journal

proc isonzo::begin {} {
    variable in_transaction
    variable touched_nets
    variable touched_mark
    if {$in_transaction} { error "a transaction is open" }
    odb::dbDatabase_beginEco [block]
    set touched_mark [llength $touched_nets]
    set in_transaction 1
    notify begin
}

proc isonzo::commit {} {
    variable in_transaction
    if {!$in_transaction} { error "no transaction is open" }
    odb::dbDatabase_endEco [block]
    set in_transaction 0
    notify commit
}

# Returns the nets that the undone edits had touched.
proc isonzo::rollback {} {
    variable in_transaction
    variable touched_nets
    variable touched_mark
    if {!$in_transaction} { error "no transaction is open" }
    set block [block]
    odb::dbDatabase_endEco $block
    odb::dbDatabase_undoEco $block
    set undone [lrange $touched_nets $touched_mark end]
    set touched_nets [lrange $touched_nets 0 [expr {$touched_mark - 1}]]
    set in_transaction 0
    notify undo $undone
    return $undone
}

# Marks the configured dont_touch patterns in the database, so that every
# session refuses the same edits. A pattern is matched against the name as the
# netlist and the timer spell it (u_port[0].u_fifo), with * and ? the only
# wildcards, while the database keeps the brackets escaped. NET_NAMES and
# CELL_NAMES are the chain objects that validation derived, matched whole.
proc isonzo::mark_dont_touch {net_patterns cell_patterns {net_names {}} {cell_names {}}} {
    set block [block]
    set marked 0
    set net_globs [lmap pattern $net_patterns { literal_glob $pattern }]
    set cell_globs [lmap pattern $cell_patterns { literal_glob $pattern }]
    set derived_nets [dict create]
    set derived_cells [dict create]
    foreach name $net_names { dict set derived_nets $name 1 }
    foreach name $cell_names { dict set derived_cells $name 1 }
    foreach net [$block getNets] {
        set name [plain_name [$net getName]]
        if {[dict exists $derived_nets $name]} { $net setDoNotTouch 1; incr marked; continue }
        foreach glob $net_globs {
            if {[string match $glob $name]} { $net setDoNotTouch 1; incr marked; break }
        }
    }
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        if {[dict exists $derived_cells $name]} { $inst setDoNotTouch 1; incr marked; continue }
        foreach glob $cell_globs {
            if {[string match $glob $name]} { $inst setDoNotTouch 1; incr marked; break }
        }
    }
    return $marked
}

proc isonzo::plain_name {name} {
    regsub -all {\\(.)} $name {\1}
}

proc isonzo::literal_glob {pattern} {
    string map [list \\ \\\\ \[ \\\[ \] \\\]] $pattern
}

# Each macro's box in database units, less MARGIN microns at each edge that holds a signal pin
proc isonzo::macro_regions {margin} {
    set block [isonzo::block]
    set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set regions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set open [dict create left 0 bottom 0 right 0 top 0]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] - $x0 <= $reach} { dict set open left 1 }
            if {$x1 - [$pin xMax] <= $reach} { dict set open right 1 }
            if {[$pin yMin] - $y0 <= $reach} { dict set open bottom 1 }
            if {$y1 - [$pin yMax] <= $reach} { dict set open top 1 }
        }
        if {[dict get $open left]} { incr x0 $reach }
        if {[dict get $open right]} { incr x1 -$reach }
        if {[dict get $open bottom]} { incr y0 $reach }
        if {[dict get $open top]} { incr y1 -$reach }
        if {$x1 > $x0 && $y1 > $y0} { lappend regions [list $x0 $y0 $x1 $y1] }
    }
    return $regions
}

# Close LAYERS to global routing over every macro, leaving MARGIN microns open at each edge that holds a
# signal pin, so that incremental global routes keep off the macros as the start's own routes do.
# Returns the number of macros closed.
proc isonzo::close_macros {layers margin} {
    if {![llength $layers]} { return 0 }
    set dbu [[isonzo::block] getDbUnitsPerMicron]
    set count 0
    foreach region [macro_regions $margin] {
        set area [lmap value $region { expr {$value / double($dbu)} }]
        foreach layer $layers {
            set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
        }
        incr count
    }
    return $count
}

# Routing obstructions on LAYERS over the same regions, for the detailed router. The macros' views leave
# tracks between their supply pins open, and tracks off the macros' own grid end in slivers against those
# pins that the router cannot clear. Returns the obstructions, which are destroyed again before the
# database is written.
proc isonzo::block_macros {layers margin} {
    set block [isonzo::block]
    set tech [[ord::get_db] getTech]
    set made {}
    foreach region [macro_regions $margin] {
        lassign $region x0 y0 x1 y1
        foreach name $layers {
            lappend made [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
        }
    }
    return $made
}
