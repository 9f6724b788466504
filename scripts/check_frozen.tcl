set failures 0
proc check {name passed detail} {
  global failures
  puts [format "frozen: %-52s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

proc first {items} {
  return [expr {[llength $items] == 0 ? "" : "(first: [lindex $items 0])"}]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set start [open_block $::env(FROZEN_START)]
set final [open_block $::env(CHECK_DB)]
puts "frozen: $::env(CHECK_DB) against $::env(FROZEN_START)"

# NETS BY THEIR PINS
# The change may rename nets, so a net is known by its pins (INSTANCE/PIN, or "port NAME").
# Pins of u_select cells and spares may change, all others are held.
proc net_table {block} {
  set net_of {}
  set pins_of {}
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    foreach bterm [$net getBTerms] {
      lappend pins "port [$bterm getName]"
      if {[$bterm getIoType] ne "OUTPUT"} {
        dict set drivers "port [$bterm getName]" 1
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend pins $pin
      if {[$iterm isOutputSignal]} {
        dict set drivers $pin 1
      }
    }
    foreach pin $pins {
      dict set net_of $pin $name
    }
    dict set pins_of $name [lsort $pins]
  }
  return [list $net_of $pins_of $drivers]
}

proc is_free {pin} {
  return [expr {![string match "port *" $pin] && ([string match u_select/* $pin] || [string match *spare_* $pin])}]
}

proc held_pins {pins} {
  return [lmap pin $pins {expr {[is_free $pin] ? [continue] : $pin}}]
}

proc subtract {a b} {
  set result {}
  foreach item $a {
    if {$item ni $b} {
      lappend result $item
    }
  }
  return $result
}

lassign [net_table $start] start_net start_pins start_drivers
lassign [net_table $final] final_net final_pins final_drivers

# CONNECTIONS OUTSIDE U_SELECT
# Each net with held pins is found in the other database by its driver, or its first held pin
# where u_select drives it. Its held pins must be the same. Only loads of u_select cells and
# spares may join or leave it: the change order taps base values and moves u_select loads
# behind its buffers.
set changed {}
foreach {pins_of net_of other_pins drivers other_drivers} [list $start_pins $final_net $final_pins $start_drivers $final_drivers \
    $final_pins $start_net $start_pins $final_drivers $start_drivers] {
  dict for {name pins} $pins_of {
    set held [held_pins $pins]
    if {[llength $held] == 0} {
      continue
    }
    set anchor [lindex $held 0]
    foreach pin $held {
      if {[dict exists $drivers $pin]} {
        set anchor $pin
      }
    }
    set other [expr {[dict exists $net_of $anchor] ? [dict get $other_pins [dict get $net_of $anchor]] : {}}]
    if {$pins eq $other} {
      continue
    }
    foreach pin [concat [subtract $held $other] [subtract [held_pins $other] $held]] {
      dict set changed $pin 1
    }
    foreach pin [concat [subtract $pins $other] [subtract $other $pins]] {
      if {[is_free $pin] && ([dict exists $drivers $pin] || [dict exists $other_drivers $pin])} {
        dict set changed $pin 1
      }
    }
  }
}
set changes {}
foreach pin [lsort [dict keys $changed]] {
  set before [expr {[dict exists $start_net $pin] ? [dict get $start_net $pin] : "open"}]
  set after [expr {[dict exists $final_net $pin] ? [dict get $final_net $pin] : "open"}]
  lappend changes "$pin on $before, now on $after"
}
set held_count 0
dict for {pin name} $start_net {
  if {![is_free $pin]} {
    incr held_count
  }
}
check "connections outside u_select and the spares" [expr {$held_count > 0 && [dict size $changed] == 0}] \
  "($held_count pins held, [llength $changes] changed) [first $changes]"

# CLOCK NET FANOUT
# Antenna diodes load a net but drive nothing, and do not count, as in sign-off's fanout
# check and the base's clock check: the router hangs diodes on memory clock nets.
set worst 0
set worst_net ""
foreach net [$final getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > $worst} {
    set worst $sinks
    set worst_net [$net getName]
  }
}
check "clock nets at most 8 sinks" [expr {$worst > 0 && $worst <= 8}] "(largest $worst, $worst_net)"

# SPARES
# A spare is used where an input has another driver or an output other loads than in the
# start. The change order takes its cells from the copy, select and tap sets only.
proc connection {pin net_of pins_of drivers} {
  if {![dict exists $net_of $pin]} {
    return open
  }
  set pins [dict get $pins_of [dict get $net_of $pin]]
  if {[dict exists $drivers $pin]} {
    return [lsearch -all -inline -not -exact $pins $pin]
  }
  return [lmap other $pins {expr {[dict exists $drivers $other] ? $other : [continue]}}]
}

proc touched {inst} {
  global start_net start_pins start_drivers final_net final_pins final_drivers
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[connection $pin $start_net $start_pins $start_drivers] ne [connection $pin $final_net $final_pins $final_drivers]} {
      return 1
    }
  }
  return 0
}

set used {}
set used_masters {}
set left_masters {}
set general 0
set general_touched {}
foreach inst [$start getInsts] {
  set name [$inst getName]
  set master [string range [[$inst getMaster] getName] 7 end]
  if {[regexp {^u_select/spare_(copy|select|tap)_(.+)$} $name -> set rest]} {
    if {[string match tie* $rest]} {
      continue
    }
    if {[touched $inst]} {
      dict lappend used $set [string range $name 9 end]
      dict incr used_masters $set/$master
    } else {
      dict incr left_masters $set/$master
    }
  } elseif {[string match *spare_* $name]} {
    incr general
    if {[touched $inst]} {
      lappend general_touched $name
    }
  }
}
proc by_master {counts set} {
  set text {}
  set total 0
  foreach key [lsort [dict keys $counts $set/*]] {
    lappend text "[dict get $counts $key] [lindex [split $key /] 1]"
    incr total [dict get $counts $key]
  }
  return [expr {$total == 0 ? "none" : "$total ([join $text ", "])"}]
}
foreach set {copy select tap} {
  puts "frozen: $set set used [by_master $used_masters $set], left [by_master $left_masters $set]"
  if {[dict exists $used $set]} {
    puts "frozen: $set set cells used: [lsort -dictionary [dict get $used $set]]"
  }
}
check "general spare clusters untouched" [expr {$general > 0 && [llength $general_touched] == 0}] \
  "($general cells and ties, [llength $general_touched] touched) [first $general_touched]"

if {$failures > 0} {
  puts "frozen: FAIL ($failures)"
  exit 1
}
puts "frozen: PASS"
