source eco/netlist.tcl
interp recursionlimit {} 20000

set module {csd_select$csd.u_select}
set base [index_module [read_module $::env(BASE_SYNTH) $module]]
set patched [index_module [read_module $::env(ECO_SYNTH) $module]]
read_functions $::env(LIBERTY)

# STRUCTURE
# ABC maps the whole module again, so many gates differ without a change of function.
set key_table {}
key_module base
key_module patched
set base_keys [gate_keys base]
set patched_keys [gate_keys patched]
proc unmatched {keys others} {
  set count 0
  dict for {key cells} $keys {
    incr count [expr {max(0, [llength $cells] - ([dict exists $others $key] ? [llength [dict get $others $key]] : 0))}]
  }
  return $count
}
puts "count: u_select has [dict size [dict get $base cells]] cells in the base synthesis and [dict size [dict get $patched cells]] patched"
puts "count: by structure, [unmatched $patched_keys $base_keys] gates added and [unmatched $base_keys $patched_keys] removed, registers and buffers aside"

# FUNCTION
# The patch is what the new and changed registers need beyond the nets that the base
# already has, by simulation on the same random patterns.
set pattern_bits 4096
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
set patterns {}

set base_values {}
dict for {cell entry} [dict get $base cells] {
  dict for {pin net} [lindex $entry 1] {
    dict set base_values [netlist_value base $net] 1
  }
}
foreach port [dict get $base inputs] {
  dict set base_values [netlist_value base $port] 1
}

set base_registers {}
dict for {cell entry} [dict get $base cells] {
  if {[is_register [lindex $entry 0]]} {
    dict set base_registers [register_name $cell] [lindex $entry 1]
  }
}

set needed {}
proc need {net} {
  global patched base_values needed pattern_mask
  set value [netlist_value patched $net]
  if {$value == 0 || $value == $pattern_mask || [dict exists $base_values $value] || ![dict exists $patched drivers $net]} {
    return
  }
  lassign [dict get $patched drivers $net] cell pin
  lassign [dict get $patched cells $cell] master pins
  if {[is_register $master] || [dict exists $needed $cell]} {
    return
  }
  if {![is_buffer $master]} {
    dict set needed $cell $master
  }
  dict for {input input_net} $pins {
    if {![is_output_pin $input]} {
      need $input_net
    }
  }
}

set new_registers {}
set changed_registers {}
dict for {cell entry} [dict get $patched cells] {
  lassign $entry master pins
  if {![is_register $master]} {
    continue
  }
  set name [register_name $cell]
  if {![dict exists $base_registers $name]} {
    lappend new_registers $name
    dict set needed $cell $master
  } else {
    set same 1
    foreach pin {D RESET_B} {
      if {[netlist_value patched [dict get $pins $pin]] != [netlist_value base [dict get [dict get $base_registers $name] $pin]]} {
        set same 0
      }
    }
    if {$same} {
      continue
    }
    lappend changed_registers $name
  }
  need [dict get $pins D]
  need [dict get $pins RESET_B]
}

# REPORT
set masters {}
dict for {cell master} $needed {
  dict incr masters $master
}
puts "count: the patched synthesis gives the new and changed registers [dict size $needed] cells beyond the nets of the base"
foreach master [lsort [dict keys $masters]] {
  puts [format "count:   %-18s %4d" $master [dict get $masters $master]]
}
puts "count: new registers [lsort -dictionary $new_registers]"
puts "count: changed registers [lsort -dictionary $changed_registers]"
