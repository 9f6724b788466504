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
