# Input checks that need OpenROAD; the start database is read and never written
# ::isonzo_validate holds db, out, corners {name {liberty ...}} and modes {name sdc}

namespace eval isonzo::validate {}

proc isonzo::validate::json {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc isonzo::validate::json_list {items} {
  return "\[[join $items ,]\]"
}

proc isonzo::validate::finish {fields} {
  set out [dict get $::isonzo_validate out]
  set stream [open $out.part w]
  puts $stream "\{[join $fields ,\n]\}"
  close $stream
  file rename -force $out.part $out
}

set fields {}

# database
set log ""
if {[catch {tee -quiet -variable log [list read_db [dict get $::isonzo_validate db]]} message]} {
  lappend fields "\"db_error\": [isonzo::validate::json [string trim "$log $message"]]"
  isonzo::validate::finish $fields
  exit 0
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lappend fields "\"block\": [isonzo::validate::json [$block getName]]"
lappend fields "\"dbu\": [$block getDefUnits]"

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [isonzo::validate::json [$layer getName]]
  }
}
lappend fields "\"layers\": [isonzo::validate::json_list $layers]"

# masters of every library in the database
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set pins {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        lappend pins [isonzo::validate::json [$mterm getName]]
      }
    }
    lappend masters "[isonzo::validate::json [$master getName]]: {\"type\": [isonzo::validate::json [$master getType]],\
      \"library\": [isonzo::validate::json [$library getName]], \"pins\": [isonzo::validate::json_list $pins]}"
  }
}
lappend fields "\"masters\": {[join $masters ,\n]}"

# instances with their signal connections
set instances {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net_name ""
    } else {
      set net_name [$net getName]
    }
    lappend pins "\[[isonzo::validate::json [$mterm getName]],[isonzo::validate::json $net_name]\]"
  }
  lappend instances "\[[isonzo::validate::json [$inst getName]],[isonzo::validate::json [[$inst getMaster] getName]],\
    [isonzo::validate::json_list $pins]\]"
}
lappend fields "\"instances\": [isonzo::validate::json_list $instances]"

# nets: name, signal type, has routing, ports
set nets {}
foreach net [$block getNets] {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [isonzo::validate::json [$bterm getName]]
  }
  set wire [$net getWire]
  set routed [expr {$wire ne "NULL" && $wire ne ""}]
  lappend nets "\[[isonzo::validate::json [$net getName]],[isonzo::validate::json [$net getSigType]],$routed,\
    [isonzo::validate::json_list $ports]\]"
}
lappend fields "\"nets\": [isonzo::validate::json_list $nets]"

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [isonzo::validate::json [$bterm getName]]
}
lappend fields "\"ports\": [isonzo::validate::json_list $ports]"

# Liberty, one corner each
set corner_names [dict keys [dict get $::isonzo_validate corners]]
define_corners {*}$corner_names
set liberty {}
dict for {corner files} [dict get $::isonzo_validate corners] {
  foreach file $files {
    set log ""
    set status [catch {tee -quiet -variable log [list read_liberty -corner $corner $file]} message]
    if {$status} {
      lappend liberty "{\"corner\": [isonzo::validate::json $corner], \"file\": [isonzo::validate::json $file],\
        \"error\": [isonzo::validate::json $message], \"log\": [isonzo::validate::json $log]}"
    }
  }
}
lappend fields "\"liberty\": [isonzo::validate::json_list $liberty]"

# SDC, echoed so that every warning follows the command that raised it
set sdc {}
dict for {mode file} [dict get $::isonzo_validate modes] {
  set log ""
  set status [catch {tee -quiet -variable log [list read_sdc -echo -mode $mode $file]} message]
  if {!$status} {
    set message ""
  }
  lappend sdc "{\"mode\": [isonzo::validate::json $mode], \"file\": [isonzo::validate::json $file],\
    \"status\": $status, \"error\": [isonzo::validate::json $message], \"log\": [isonzo::validate::json $log]}"
}
lappend fields "\"sdc\": [isonzo::validate::json_list $sdc]"

isonzo::validate::finish $fields
