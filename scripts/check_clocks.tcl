source flow/setup.tcl
set database $::env(CHECK_DB)
set ::clock_tree_built 1
open_stage $database
source flow/trace.tcl

if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set failures 0
proc check {name passed detail} {
  global failures
  puts [format "clocks: %-44s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

set block [ord::get_db_block]

# CLOCK NETS
# Every clock net keeps within Liberty's fanout limit of 8, the leaves of u_select and its
# spare flops too. Antenna diodes load a net but drive nothing, and do not count, as in
# sign-off's fanout check: run 25's router hung six on the net to a memory's clock pins.
set clock_nets 0
set worst_fanout 0
set worst_select 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set select_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      incr sinks
      if {[string match u_select/* [[$iterm getInst] getName]] || [string match u_select.* [[$iterm getInst] getName]]} {
        incr select_sinks
      }
    }
  }
  incr clock_nets
  if {$sinks > $worst_fanout} {
    set worst_fanout $sinks
    set worst_net [$net getName]
  }
  if {$select_sinks > 0} {
    set worst_select [expr {max($worst_select, $sinks)}]
  }
}
check "clock nets found" [expr {$clock_nets > 100}] "($clock_nets nets)"
check "clock net fanout at most 8" [expr {$worst_fanout <= 8}] "(largest $worst_fanout, $worst_net)"
check "u_select leaf fanout at most 8" [expr {$worst_select > 0 && $worst_select <= 8}] "(largest $worst_select)"

# SRAM CLOCK PINS AND CAPTURE REGISTERS
# Each SRAM port must be clocked no later than the earliest of its capture registers. The
# arrivals are the latest over the loaded corners, which are the slow corner's.
foreach corner {slow} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A B} {
      set clock_pin [$inst findITerm ${port}_CLK]
      if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        continue
      }
      set earliest 1e9
      set latest -1e9
      foreach output [$inst getITerms] {
        if {![string match ${port}_DOUT* [[$output getMTerm] getName]]} {
          continue
        }
        set capture [capture_register $output 3]
        if {[llength $capture] == 0} {
          continue
        }
        set flop_clock [get_pins [[lindex $capture 0] getName]/CLK]
        set arrival [get_property $flop_clock arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
      }
      if {$earliest == 1e9} {
        continue
      }
      set macro_arrival [get_property [get_pins [$inst getName]/${port}_CLK] arrival_max_rise]
      check "[$inst getName]/${port}_CLK $corner" [expr {$macro_arrival <= $earliest}] \
        [format "(macro %.3f ns, capture registers %.3f to %.3f ns)" $macro_arrival $earliest $latest]
    }
  }
}

# GATED BRANCHES
# The clock gate above a register, or free when the path to the root has none.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return [$cell getName]
    }
    if {![regexp {^sg13g2_(buf|inv|dly)} $master]} {
      return free
    }
    set net [[$cell findITerm A] getNet]
  }
  return free
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set branches {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  if {[get_property [lindex [get_property $clock_pin clocks] 0] full_name] ne "clk"} {
    continue
  }
  dict lappend branches [clock_gate_of $inst] [get_property $clock_pin arrival_max_rise]
}
set free_median [median [dict get $branches free]]
set earliest 0.0
set latest 0.0
foreach gate [lsort [dict keys $branches]] {
  if {$gate eq "free"} {
    continue
  }
  set arrivals [dict get $branches $gate]
  set offset [expr {[median $arrivals] - $free_median}]
  set earliest [expr {min($earliest, $offset)}]
  set latest [expr {max($latest, $offset)}]
  puts [format "clocks: gated branch %-52s %4d registers, %+.3f ns from the free registers" $gate [llength $arrivals] $offset]
}
puts [format "clocks: %d gated branches from %+.3f to %+.3f ns of the free registers at %.3f ns (slow)" \
  [expr {[dict size $branches] - 1}] $earliest $latest $free_median]

# LAUNCH REGISTERS OF THE TAPPED NETS
# The change order's copy path starts at these registers and is timed only once the change
# order connects the taps, so they stay on free leaves. LAUNCH_REGISTERS can name others.
set launch_patterns {u_stat.product* u_stat.round3* u_stat.op3* u_stat.tag3* u_stat.stat_mask*}
if {[info exists ::env(LAUNCH_REGISTERS)]} {
  set launch_patterns $::env(LAUNCH_REGISTERS)
}
set launch 0
set launch_gated {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $launch_patterns {
    if {[string match $pattern $name]} {
      incr launch
      if {[clock_gate_of $inst] ne "free"} {
        lappend launch_gated $name
      }
      break
    }
  }
}
check "tapped nets launched from free leaves" [expr {$launch > 0 && [llength $launch_gated] == 0}] \
  "($launch registers, [llength $launch_gated] gated[expr {[llength $launch_gated] ? ", first [lindex $launch_gated 0]" : ""}])"

# PORT REGISTERS
# The registers that an input port group reaches through at most depth combinational cells.
# Buffers do not count, since repair adds them (run 20 put three on res_ready's way).
proc port_registers {patterns depth} {
  set block [ord::get_db_block]
  set front {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend front [$bterm getNet]
      }
    }
  }
  set registers {}
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    for {set index 0} {$index < [llength $front]} {incr index} {
      set net [lindex $front $index]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_sdf* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set registers $inst 1
          }
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend front $output
          }
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return [dict keys $registers]
}

# Insertion delay and spread of the registers behind each stream and bus port group.
set groups {
  mf_in {mf_valid mf_data* mf_last}
  cm_in {cm_valid cm_data* cm_last}
  res_in {res_ready}
  ahb_in {hsel haddr* htrans* hwrite hsize* hwdata* hready}
}
foreach {name ports} $groups {
  set arrivals [lmap flop [port_registers $ports 6] {
    get_property [get_pins [$flop getName]/CLK] arrival_max_rise
  }]
  set count [llength $arrivals]
  if {$count == 0} {
    check "port registers $name" 0 "(none found)"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
  puts [format "clocks: port registers %-8s %4d registers, insertion %.3f ns mean, %.3f ns from the mean at most" \
    $name $count $mean $spread]
}

# ACCEPT DECISION RESERVE
# The base revision keeps 0.5 ns on every path into u_select for the change order.
set select_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_select/*/D [get_full_name $pin]]} {
    lappend select_ends $pin
  }
}
set path [find_timing_paths -to $select_ends -path_delay max -corner slow]
set slack [get_property $path slack]
check "u_select setup slack at least 0.5 ns" [expr {$slack >= 0.5}] [format "(%.3f ns)" $slack]

if {$failures > 0} {
  puts "clocks: FAIL ($failures)"
  exit 1
}
puts "clocks: PASS"
