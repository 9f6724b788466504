set failures 0
proc check {name passed detail} {
  global failures
  puts [format "frozen: %-52s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Name, master, place and orientation of every cell, fill aside.
proc cells {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    dict set result [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc in_select {name} {
  return [string match u_select/* $name]
}

set start [open_block $::env(FROZEN_START)]
set final [open_block $::env(CHECK_DB)]
puts "frozen: $::env(CHECK_DB) against $::env(FROZEN_START)"
set before [cells $start]
set after [cells $final]

# MACROS AND CLOCK TREE
# The cells that drive a clock net in the start, and every macro.
set macros {}
set clock_cells {}
foreach inst [$start getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach net [$start getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set clock_cells [[$driver getInst] getName] 1
    }
  }
}

proc differences {names} {
  global before after
  set changed {}
  foreach name $names {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $before $name] ne [dict get $after $name]} {
      lappend changed "$name was [dict get $before $name], is [dict get $after $name]"
    }
  }
  return $changed
}

proc first {changes} {
  return [expr {[llength $changes] == 0 ? "" : "(first: [lindex $changes 0])"}]
}

set changes [differences $macros]
check "[llength $macros] macros unchanged" [expr {[llength $macros] > 0 && [llength $changes] == 0}] \
  "[llength $changes] changed [first $changes]"
set changes [differences [dict keys $clock_cells]]
check "[dict size $clock_cells] clock tree cells unchanged" [expr {[dict size $clock_cells] > 0 && [llength $changes] == 0}] \
  "[llength $changes] changed [first $changes]"

# CELLS OUTSIDE U_SELECT
set outside {}
foreach name [dict keys $before] {
  if {![in_select $name]} {
    lappend outside $name
  }
}
set changes [differences $outside]
check "[llength $outside] cells outside u_select unchanged" [expr {[llength $outside] > 0 && [llength $changes] == 0}] \
  "[llength $changes] changed [first $changes]"

# NEW CELLS
# A cell of the change is named in u_select or belongs to the group of u_select's region. An
# antenna diode may also stand beside the pin that it protects, on a net of the change.
set group NULL
set members {}
foreach region [$final getRegions] {
  foreach candidate [$region getGroups] {
    set names [lmap inst [$candidate getInsts] {$inst getName}]
    if {[lsearch -glob $names u_select/*] >= 0} {
      set group $candidate
      foreach name $names {
        dict set members $name 1
      }
    }
  }
}
set added {}
set diodes 0
set strays {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] || [in_select $name] || [dict exists $members $name]} {
    if {![dict exists $before $name]} {
      lappend added $name
    }
    continue
  }
  lappend added $name
  if {[lindex [dict get $after $name] 0] eq "sg13g2_antennanp"} {
    incr diodes
  } else {
    lappend strays $name
  }
}
check "[llength $added] new cells in u_select, its region or beside a pin" [expr {$group ne "NULL" && [llength $strays] == 0}] \
  "$diodes diodes outside the region, [llength $strays] other cells elsewhere [expr {[llength $strays] > 0 ? "(first: [lindex $strays 0])" : ""}]"

# TAP BUFFERS
# A new cell of u_select outside its region must be a buffer beside the driver of the net that
# it taps, within 20 um.
set region_boxes {}
if {$group ne "NULL"} {
  foreach box [[$group getRegion] getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_region {inst} {
  global region_boxes
  lassign [$inst getLocation] x y
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set dbu [$final getDbUnitsPerMicron]
set taps 0
set far {}
foreach name $added {
  set inst [$final findInst $name]
  if {![in_select $name] || [in_region $inst] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    continue
  }
  incr taps
  set input [$inst findITerm A]
  set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $driver eq "NULL"} {
    lappend far "$name is no buffer on a driven net"
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance > 20.0} {
    lappend far [format "%s is %.1f um from %s" $name $distance [[$driver getInst] getName]]
  }
}
check "$taps cells of u_select outside its region are tap buffers" [expr {[llength $region_boxes] > 0 && [llength $far] == 0}] \
  "[llength $far] elsewhere [expr {[llength $far] > 0 ? "(first: [lindex $far 0])" : ""}]"

# CLOCK NET FANOUT
set worst 0
set worst_net ""
foreach net [$final getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  if {$sinks > $worst} {
    set worst $sinks
    set worst_net [$net getName]
  }
}
check "clock nets at most 8 sinks" [expr {$worst > 0 && $worst <= 8}] "(largest $worst, $worst_net)"

# U_SELECT
# Reported only: sign-off's frozen check counts these against the change order's goals.
set moved 0
set removed 0
foreach name [dict keys $before] {
  if {![in_select $name]} {
    continue
  }
  if {![dict exists $after $name]} {
    incr removed
  } elseif {[dict get $before $name] ne [dict get $after $name]} {
    incr moved
  }
}
puts "frozen: u_select has $moved cells moved or resized and $removed removed"

if {$failures > 0} {
  error "frozen: $failures checks failed"
}
