source flow/setup.tcl
source eco/netlist.tcl
set_thread_count $::env(ECO_THREADS)
interp recursionlimit {} 20000
set eco_build $::env(ECO_BUILD)
set liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ECO_START)
set block [ord::get_db_block]
read_functions $liberty
file mkdir $eco_build/logs

# PATCH SYNTHESIS
# u_select of the patched RTL, cut where the RTL keeps a net of the frozen logic.
set module {csd_select$csd.u_select}
set ::env(LIBERTY) $liberty
set ::env(MACRO_LIBERTY) [lmap name $sram_names {string cat $sram_dir/lib/${name}_slow_1p08V_125C.lib}]
set ::env(PATCH_RTL) [lsort [glob $eco_build/src/rtl/*.sv]]
set ::env(PATCH_UNIT_LIBERTY) $eco_build/patch_unit.lib
set ::env(PATCH_OUT) $eco_build/patch_select.v
exec yosys -q -l $eco_build/logs/patch_synth.log -c eco/patch_synth.tcl
set patch [index_module [read_module $eco_build/patch_select.v $module]]
set orfs [index_module [read_module $::env(ECO_SYNTH) $module]]
map_select_ports $::env(ECO_SYNTH)
puts "patch: u_select has [dict size [dict get $orfs cells]] cells in the patched synthesis, [dict size $port_net_of] input and [dict size $output_nets] output bits found in the database"
set pattern_bits 4096
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
set patterns {}
set db_values {}
set paired [pair_unmapped_inputs]
if {[llength $paired] > 0} {
  puts "patch: paired by the registers that they feed: [lsort -dictionary $paired]"
}
if {[llength $unmapped_ports] > 0} {
  puts "patch: not found in the database, so never taken from it: [lsort -dictionary $unmapped_ports]"
}

# SIMULATION
# The patch, the patched synthesis and the database are simulated on the same random
# patterns, from the port bits and register outputs of u_select by name. A cut net of the
# patch takes its patterns from the patched synthesis. A net of the patch whose patterns
# equal those of a database net is taken from the database, and the gates between such nets
# and the new or changed registers are copied. Sign-off proves the result.
set cuts {}
foreach input [dict get $patch inputs] {
  if {$input ni [dict get $orfs inputs]} {
    if {![dict exists $orfs drivers $input]} {
      error "patch: the patched synthesis has no net $input"
    }
    dict set patch values $input [netlist_value orfs $input]
    lappend cuts $input
  }
}
puts "patch: [llength $cuts] cut nets: [lsort -dictionary $cuts]"

set db_values {}
set by_value {}
proc remember {net} {
  global by_value
  set value [db_value $net]
  if {![dict exists $by_value $value]} {
    dict set by_value $value [lmap branch [buffer_tree $net] {$branch getName}]
  }
}
foreach net [dict values $port_net_of] {
  remember $net
}
# Spare cells hold tied inputs and open outputs, so they carry no function of the design.
set db_registers {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match u_select/* [$inst getName]] || [is_spare $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[is_register $master]} {
    dict set db_registers [db_register_name $inst] $inst
    remember [[$inst findITerm Q] getNet]
  } elseif {![is_buffer $master] && [dict exists $::function_inputs $master]} {
    lappend gates $inst
  }
}
foreach inst [dict values $db_registers] {
  foreach pin {D RESET_B} {
    remember [[$inst findITerm $pin] getNet]
  }
}
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      remember [$iterm getNet]
    }
  }
}
puts "patch: [dict size $db_values] database nets simulated, [dict size $by_value] distinct values"

# REGISTERS
# Every register of the database stays, and every output of u_select keeps its function.
proc registers {netlist_name} {
  upvar #0 $netlist_name netlist
  set result {}
  dict for {cell entry} [dict get $netlist cells] {
    if {[is_register [lindex $entry 0]]} {
      dict set result [register_name $cell] $cell
    }
  }
  return $result
}
set patch_registers [registers patch]
set orfs_registers [registers orfs]
foreach name [dict keys $db_registers] {
  if {![dict exists $orfs_registers $name]} {
    error "patch: register $name of u_select is not in the patched synthesis"
  }
}
dict for {port net} $output_nets {
  if {[db_value $net] != [netlist_value orfs $port]} {
    error "patch: output $port of u_select changes its function"
  }
}

# CONES
# Each net of the patch is a database net, a constant, a new register or a copied gate.
set sources {}
set copied {}
proc source_of {net} {
  global sources patch by_value pattern_mask copied
  if {[dict exists $sources $net]} {
    return [dict get $sources $net]
  }
  set value [netlist_value patch $net]
  if {$value == 0} {
    set source {constant 0}
  } elseif {$value == $pattern_mask} {
    set source {constant 1}
  } elseif {[dict exists $by_value $value]} {
    set source [list nets [dict get $by_value $value]]
  } elseif {![dict exists $patch drivers $net]} {
    error "patch: input $net of the patch has no database net"
  } else {
    lassign [dict get $patch drivers $net] cell pin
    lassign [dict get $patch cells $cell] master pins
    if {[is_register $master]} {
      set source [list register $cell]
    } elseif {[is_buffer $master]} {
      set source [source_of [dict get $pins A]]
    } else {
      set source [list gate $cell]
      set connections {}
      dict for {input input_net} $pins {
        if {![is_output_pin $input]} {
          lappend connections $input [source_of $input_net]
        }
      }
      dict set copied $cell [list $master $pin $connections]
    }
  }
  dict set sources $net $source
  return $source
}

# New registers, and registers whose next state or reset in the patched synthesis differs
# from the database, take their inputs from the patch, which must agree with the patched
# synthesis on them.
set new_flops {}
set register_pins {}
set changed {}
dict for {name cell} $orfs_registers {
  set orfs_pins [lindex [dict get $orfs cells $cell] 1]
  set pins_changed {}
  foreach pin {D RESET_B} {
    if {![dict exists $db_registers $name] || [db_value [[[dict get $db_registers $name] findITerm $pin] getNet]] != [netlist_value orfs [dict get $orfs_pins $pin]]} {
      lappend pins_changed $pin
    }
  }
  if {[llength $pins_changed] == 0} {
    continue
  }
  if {![dict exists $patch_registers $name]} {
    error "patch: register $name of the patched synthesis is not in the patch"
  }
  set pins [lindex [dict get $patch cells [dict get $patch_registers $name]] 1]
  foreach pin {D RESET_B} {
    if {[netlist_value patch [dict get $pins $pin]] != [netlist_value orfs [dict get $orfs_pins $pin]]} {
      error "patch: pin $pin of register $name differs between the patch and the patched synthesis"
    }
  }
  if {![dict exists $db_registers $name]} {
    lappend new_flops [list [dict get $patch_registers $name] [dict get $pins Q]]
    set target [list new [dict get $patch_registers $name]]
  } else {
    set target [list old [[dict get $db_registers $name] getName]]
    dict set changed $name 1
  }
  foreach pin $pins_changed {
    lappend register_pins [list {*}$target $pin [source_of [dict get $pins $pin]] [dict get $pins $pin]]
  }
}

# Registers that the copied gates read must be those of the database.
dict for {net source} $sources {
  if {[lindex $source 0] eq "register" && [lsearch -exact -index 0 $new_flops [lindex $source 1]] < 0} {
    error "patch: the patch reads register [lindex $source 1], which the database does not have"
  }
}

# COUNT
set masters {}
dict for {cell entry} $copied {
  dict incr masters [lindex $entry 0]
}
set ties 0
foreach item $register_pins {
  if {[lindex $item 3 0] eq "constant"} {
    incr ties
  }
}
puts "patch: [llength $new_flops] new registers, [dict size $changed] changed: [lsort -dictionary [dict keys $changed]]"
puts "patch: [dict size $copied] gates and [llength $new_flops] flops to copy, and $ties register pins on constants"
foreach master [lsort [dict keys $masters]] {
  puts [format "patch:   %-18s %4d" $master [dict get $masters $master]]
}

# CONNECTIONS
# Written for the ECO stage.
set channel [open $eco_build/patch_ports.tcl w]
puts $channel [list set copied $copied]
puts $channel [list set register_pins $register_pins]
puts $channel [list set new_flops $new_flops]
close $channel
