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
# spare flops too.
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
      if {[$iterm isOutputSignal]} {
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
