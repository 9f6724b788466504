# MODULE READER
# Reads one module of a Yosys netlist: its port bits and its cells with their pin nets.
proc read_module {file module} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start -1
  foreach header [list "module \\${module} (" "module ${module} (" "module ${module}("] {
    if {$start < 0} {
      set start [string first $header $text]
    }
  }
  if {$start < 0} {
    error "netlist: no module $module in $file"
  }
  set end [string first "\nendmodule" $text $start]
  set body [string range $text $start $end]
  regsub -all {\(\*[^*]*\*\)} $body {} body

  set inputs {}
  set outputs {}
  set cells {}
  foreach statement [lrange [split $body ";"] 1 end] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low name]} {
      set name [clean_name $name]
      set bits [expr {$range eq "" ? [list $name] : [bus_bits $name $high $low]}]
      lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] {*}$bits
    } elseif {[regexp {^(sg13g2_\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name connections]} {
      set pins {}
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
        dict set pins $pin [clean_name [string trim $net]]
      }
      dict set cells [clean_name $name] [list $master $pins]
    }
  }
  return [dict create inputs $inputs outputs $outputs cells $cells]
}

proc clean_name {name} {
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  switch -- $name {
    1'h0 {return const0}
    1'h1 {return const1}
  }
  return $name
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# CELL CLASSES
proc is_output_pin {pin} {
  return [expr {$pin in {X Y Q Q_N GCLK L_HI L_LO}}]
}

proc is_register {master} {
  return [string match sg13g2_*df* $master]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

# Drive strength does not change a function.
proc cell_family {master} {
  regsub {^sg13g2_} $master {} family
  regsub {_\d+$} $family {} family
  return $family
}

# Input pins whose order does not change the function, as groups. Groups in a list of
# several may also swap with each other.
proc symmetric_pins {family} {
  switch -regexp -- $family {
    {^(and|or|nand|nor|xor|xnor)2$} {return {{{A B}}}}
    {^(and|or|nand|nor)3$} {return {{{A B C}}}}
    {^(and|or|nand|nor)4$} {return {{{A B C D}}}}
    {^(a21oi|a21o|o21ai)$} {return {{{A1 A2}} {B1}}}
    {^(a22oi|a22o|o22ai)$} {return {{{A1 A2} {B1 B2}}}}
    {^a221oi$} {return {{{A1 A2} {B1 B2}} {C1}}}
  }
  return {}
}

proc register_name {cell} {
  regsub {\$_[A-Z0-9_]+_$} $cell {} name
  return $name
}

# STRUCTURAL KEYS
# Every net gets a key from the gates that form it, counted from ports and register outputs,
# with buffers seen through. Equal keys in two netlists are equal logic. Keys are numbered
# in one table for both netlists.
proc index_module {netlist} {
  set drivers {}
  set loads {}
  dict for {cell entry} [dict get $netlist cells] {
    lassign $entry master pins
    dict for {pin net} $pins {
      if {[is_output_pin $pin]} {
        dict set drivers $net [list $cell $pin]
      } else {
        dict lappend loads $net [list $cell $pin]
      }
    }
  }
  dict set netlist drivers $drivers
  dict set netlist loads $loads
  return $netlist
}

proc net_key {netlist_name net} {
  upvar #0 $netlist_name netlist
  global key_table
  if {[dict exists $netlist keys $net]} {
    return [dict get $netlist keys $net]
  }
  if {$net in {const0 const1}} {
    set text $net
  } elseif {![dict exists $netlist drivers $net]} {
    set text "port $net"
  } else {
    lassign [dict get $netlist drivers $net] cell pin
    lassign [dict get $netlist cells $cell] master pins
    if {[is_register $master]} {
      set text "register [register_name $cell] $pin"
    } elseif {[is_buffer $master]} {
      set key [net_key $netlist_name [dict get $pins A]]
      dict set netlist keys $net $key
      return $key
    } else {
      set family [cell_family $master]
      set inputs {}
      dict for {input input_net} $pins {
        if {![is_output_pin $input]} {
          dict set inputs $input [net_key $netlist_name $input_net]
        }
      }
      set text "$family $pin [ordered_inputs $family $inputs]"
    }
  }
  if {![dict exists $key_table $text]} {
    dict set key_table $text [dict size $key_table]
  }
  set key [dict get $key_table $text]
  dict set netlist keys $net $key
  return $key
}

proc ordered_inputs {family inputs} {
  set groups [symmetric_pins $family]
  set grouped {}
  set parts {}
  foreach swappable $groups {
    set members {}
    foreach group $swappable {
      set keys {}
      foreach pin $group {
        lappend keys [dict get $inputs $pin]
        lappend grouped $pin
      }
      lappend members [lsort -integer $keys]
    }
    lappend parts [lsort $members]
  }
  foreach pin [lsort [dict keys $inputs]] {
    if {$pin ni $grouped} {
      lappend parts "$pin=[dict get $inputs $pin]"
    }
  }
  return $parts
}

# Keys of every gate and register input of a module, read once.
proc key_module {netlist_name} {
  upvar #0 $netlist_name netlist
  set netlist [index_module $netlist]
  dict set netlist keys {}
  dict for {cell entry} [dict get $netlist cells] {
    lassign $entry master pins
    dict for {pin net} $pins {
      net_key $netlist_name $net
    }
  }
}

# Keys made by gates of a module, each with the name of one gate that drives it.
proc gate_keys {netlist_name} {
  upvar #0 $netlist_name netlist
  set keys {}
  dict for {cell entry} [dict get $netlist cells] {
    lassign $entry master pins
    if {[is_register $master] || [is_buffer $master]} {
      continue
    }
    dict for {pin net} $pins {
      if {[is_output_pin $pin]} {
        dict lappend keys [dict get $netlist keys $net] $cell
      }
    }
  }
  return $keys
}

# INSTANCE PORTS
# The nets on each port bit of one instance of a kept module, from the module around it.
proc instance_ports {file master instance} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\\$master  $instance (" $text]
  if {$start < 0} {
    error "netlist: no instance $instance of $master in $file"
  }
  set end [string first ");" $text $start]
  set ports {}
  foreach {-> port connection} [regexp -all -inline {\.(\w+)\(([^()]*)\)} [string range $text $start $end]] {
    set connection [string trim $connection]
    if {[string index $connection 0] eq "\{"} {
      set nets [split [string trim $connection "\{\} "] ","]
      set bit [llength $nets]
      foreach net $nets {
        incr bit -1
        dict set ports "$port\[$bit\]" [clean_name [string trim $net]]
      }
    } else {
      dict set ports $port [clean_name $connection]
    }
  }
  return $ports
}

# CELL FUNCTIONS
# Each combinational output in the Liberty file becomes a procedure on bit vectors that
# carry one random pattern a bit.
namespace eval function {}

proc read_functions {liberty} {
  set channel [open $liberty]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      define_function $cell $pin $function
    }
  }
  close $channel
}

proc define_function {cell pin function} {
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
  if {[lsearch -regexp $inputs {^(IQ|IQN|int_\w*)$}] >= 0} {
    return
  }
  set body [string map {* & + | ! ~} $function]
  foreach input $inputs {
    regsub -all "\\m$input\\M" $body "\$$input" body
  }
  if {$body eq "1"} {
    set body -1
  }
  proc ::function::$cell/$pin [concat $inputs mask] "expr {($body) & \$mask}"
  dict set ::function_inputs $cell $pin $inputs
  dict set ::function_text $cell $pin $function
}

# The function of a cell output as a Verilog expression of the nets on its inputs.
proc verilog_function {master pin nets} {
  set text [dict get $::function_text $master $pin]
  set expression [string map {* " & " + " | " ! ~} $text]
  dict for {input net} $nets {
    regsub -all "\\m$input\\M" $expression $net expression
  }
  return $expression
}

proc has_function {master pin} {
  return [dict exists $::function_inputs $master $pin]
}

# The same name always gets the same pattern, in any session: each 64-bit word is a
# SplitMix64 step from a hash of the name.
proc pattern {name} {
  global patterns pattern_bits
  if {![dict exists $patterns $name]} {
    set word 0xffffffffffffffff
    set seed 0xcbf29ce484222325
    foreach code [scan $name [string repeat %c [string length $name]]] {
      set seed [expr {(($seed ^ $code) * 0x100000001b3) & $word}]
    }
    set value 0
    for {set bit 0} {$bit < $pattern_bits} {incr bit 64} {
      set seed [expr {($seed + 0x9e3779b97f4a7c15) & $word}]
      set mixed [expr {(($seed ^ ($seed >> 30)) * 0xbf58476d1ce4e5b9) & $word}]
      set mixed [expr {(($mixed ^ ($mixed >> 27)) * 0x94d049bb133111eb) & $word}]
      set value [expr {($value << 64) | ($mixed ^ ($mixed >> 31))}]
    }
    dict set patterns $name [expr {$value & ((1 << $pattern_bits) - 1)}]
  }
  return [dict get $patterns $name]
}

# Value of a net of a read module.
proc netlist_value {netlist_name net} {
  upvar #0 $netlist_name netlist
  global pattern_mask
  if {[dict exists $netlist values $net]} {
    return [dict get $netlist values $net]
  }
  if {$net eq "const0"} {
    set value 0
  } elseif {$net eq "const1"} {
    set value $pattern_mask
  } elseif {![dict exists $netlist drivers $net]} {
    set value [pattern "port $net"]
  } else {
    lassign [dict get $netlist drivers $net] cell pin
    lassign [dict get $netlist cells $cell] master pins
    if {[is_register $master]} {
      set value [pattern "register [register_name $cell] $pin"]
    } elseif {[has_function $master $pin]} {
      set arguments {}
      foreach input [dict get $::function_inputs $master $pin] {
        lappend arguments [netlist_value $netlist_name [dict get $pins $input]]
      }
      set value [::function::$master/$pin {*}$arguments $pattern_mask]
    } else {
      error "netlist: no function for $master/$pin of $cell"
    }
  }
  dict set netlist values $net $value
  return $value
}

# DATABASE SIDE
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc buffer_tree {net} {
  set nets [list [buffer_root $net]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# A spare flop that holds a register of the patch goes by that register's name.
proc db_register_name {inst} {
  global spare_registers
  if {[info exists spare_registers] && [dict exists $spare_registers [$inst getName]]} {
    return [dict get $spare_registers [$inst getName]]
  }
  return [register_name [plain_name [string range [$inst getName] [string length u_select/] end]]]
}

# Spare cells of the base (u_select/spare_*, <unit>.spare_*), used or not.
proc is_spare {inst} {
  return [string match *spare_* [$inst getName]]
}

# The database nets of the ports of u_select in the patched synthesis, each input with every
# buffer branch. A port net is found by the name that the patched synthesis gives it around
# u_select, or else at a register or clock gate that the name leads to there, before or
# after buffers, and that keeps its name in the database. New ports carry existing nets of
# the statistic unit this way.
proc map_select_ports {patched_synth} {
  global port_nets port_net_of orfs output_nets unmapped_ports
  set block [ord::get_db_block]
  set top [index_module [read_module $patched_synth csd]]
  set outer_nets [instance_ports $patched_synth {csd_select$csd.u_select} u_select]
  set port_nets {}
  set port_net_of {}
  set output_nets {}
  set unmapped_ports {}

  foreach port [concat [dict get $orfs inputs] [dict get $orfs outputs]] {
    set outer [dict get $outer_nets $port]
    set net [$block findNet [db_name $outer]]
    if {$net eq "NULL"} {
      set roots {}
      set nets [list $outer]
      for {set index 0} {$index < [llength $nets]} {incr index} {
        set ends {}
        if {[dict exists $top loads [lindex $nets $index]]} {
          set ends [dict get $top loads [lindex $nets $index]]
        }
        if {[dict exists $top drivers [lindex $nets $index]]} {
          lappend ends [dict get $top drivers [lindex $nets $index]]
        }
        foreach end $ends {
          lassign $end cell pin
          lassign [dict get $top cells $cell] master pins
          if {[is_buffer $master]} {
            foreach buffer_pin {A X} {
              if {[dict get $pins $buffer_pin] ni $nets} {
                lappend nets [dict get $pins $buffer_pin]
              }
            }
          } elseif {[is_register $master] || [string match sg13g2_slgcp* $master]} {
            set inst [$block findInst [db_name $cell]]
            if {$inst ne "NULL"} {
              dict set roots [[buffer_root [[$inst findITerm $pin] getNet]] getName] 1
            }
          }
        }
      }
      if {[dict size $roots] == 1} {
        set net [$block findNet [lindex [dict keys $roots] 0]]
      }
    }
    if {$net eq "NULL"} {
      lappend unmapped_ports $port
    } elseif {$port in [dict get $orfs outputs]} {
      dict set output_nets $port $net
    } else {
      dict set port_net_of $port [buffer_root $net]
      foreach branch [buffer_tree $net] {
        dict set port_nets [$branch getName] $port
      }
    }
  }
}

# Value of a database net, from the port nets and register outputs of u_select.
proc db_value {net} {
  global db_values port_nets pattern_mask
  set name [$net getName]
  if {[dict exists $db_values $name]} {
    return [dict get $db_values $name]
  }
  if {[dict exists $port_nets $name]} {
    set value [pattern "port [dict get $port_nets $name]"]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "netlist: net $name reaches u_select without a driver or port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set inside [string match u_select/* [$inst getName]]
    if {[is_register $master] && $inside} {
      set value [pattern "register [db_register_name $inst] $pin"]
    } elseif {!$inside && ![is_buffer $master] && !([has_function $master $pin] && [llength [dict get $::function_inputs $master $pin]] == 0)} {
      # A net from outside that is no known port or tie can match nothing.
      set value [pattern "outside [$net getName]"]
    } elseif {[has_function $master $pin]} {
      set arguments {}
      foreach input [dict get $::function_inputs $master $pin] {
        lappend arguments [db_value [[$inst findITerm $input] getNet]]
      }
      set value [::function::$master/$pin {*}$arguments $pattern_mask]
    } else {
      error "netlist: net $name reaches u_select from [$inst getName] ($master)"
    }
  }
  dict set db_values $name $value
  return $value
}

# An input of u_select whose net has lost its name is paired with the nameless database net
# into u_select that makes the most registers agree with the patched synthesis.
proc pair_unmapped_inputs {} {
  global unmapped_ports port_nets port_net_of orfs db_values
  set block [ord::get_db_block]
  set candidates {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match u_select/* [$inst getName]] || [is_spare $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      lappend registers $inst
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set root [buffer_root [$iterm getNet]]
      set driver [$root getFirstOutput]
      if {$driver eq "NULL" || [dict exists $port_nets [$root getName]] || [string match u_select/* [[$driver getInst] getName]]} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      set pin [[$driver getMTerm] getName]
      if {[is_register $master] || ([has_function $master $pin] && [llength [dict get $::function_inputs $master $pin]] > 0)} {
        dict set candidates [$root getName] $root
      }
    }
  }
  set orfs_pins {}
  dict for {cell entry} [dict get $orfs cells] {
    if {[is_register [lindex $entry 0]]} {
      dict set orfs_pins [register_name $cell] [lindex $entry 1]
    }
  }
  proc agreement {registers orfs_pins} {
    global db_values
    set db_values {}
    set count 0
    foreach inst $registers {
      set name [db_register_name $inst]
      if {![dict exists $orfs_pins $name]} {
        continue
      }
      foreach pin {D RESET_B} {
        if {[db_value [[$inst findITerm $pin] getNet]] == [netlist_value orfs [dict get $orfs_pins $name $pin]]} {
          incr count
        }
      }
    }
    return $count
  }
  set paired {}
  foreach port $unmapped_ports {
    if {$port ni [dict get $orfs inputs]} {
      continue
    }
    set best ""
    set best_count [agreement $registers $orfs_pins]
    dict for {name root} $candidates {
      set trial $port_nets
      foreach branch [buffer_tree $root] {
        dict set port_nets [$branch getName] $port
      }
      set count [agreement $registers $orfs_pins]
      set port_nets $trial
      if {$count > $best_count} {
        set best $root
        set best_count $count
      }
    }
    if {$best ne ""} {
      dict set port_net_of $port $best
      foreach branch [buffer_tree $best] {
        dict set port_nets [$branch getName] $port
      }
      dict unset candidates [$best getName]
      lappend paired $port
    }
  }
  set db_values {}
  foreach port $paired {
    set unmapped_ports [lsearch -all -inline -not -exact $unmapped_ports $port]
  }
  return $paired
}
