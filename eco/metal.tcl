source flow/setup.tcl
source eco/netlist.tcl
set_thread_count $::env(ECO_THREADS)
interp recursionlimit {} 20000
set eco_build $::env(ECO_BUILD)
set ::clock_tree_built 1
open_stage $::env(ECO_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_build/reports

# START STATE
# The change order uses only the spare cells of the base: every instance keeps its master,
# place and orientation, and only wires and vias change.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "metal: [dict size $before] instances, [expr {$routed ? "routed" : "placed"}] start"

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/reports/8_eco_start.rpt
puts [format "metal: start setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %d slew, %d cap, %d fanout violations, placement parasitics" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

if {$routed} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
}

# SPARES
# The change order's set: the copy cluster beside the statistic unit, the compare cluster in
# the u_select region and the tap buffers beside the statistic unit's drivers. The general
# clusters stay for later fixes.
source $eco_build/patch_ports.tcl

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pools {}
set place_of {}
set taps {}
set diodes {}
set tie_nets {0 {} 1 {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_select/spare_tap_* $name]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && ![dict exists $taps [$net getName]]} {
      dict set taps [$net getName] $inst
    }
  } elseif {![string match u_select/spare_copy_* $name] && ![string match u_select/spare_select_* $name]} {
    continue
  } elseif {$master in {sg13g2_tielo sg13g2_tiehi}} {
    set value [expr {$master eq "sg13g2_tiehi"}]
    dict lappend tie_nets $value [[$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] getNet]
  } elseif {$master eq "sg13g2_antennanp"} {
    lappend diodes $inst
  } else {
    dict lappend pools [cell_family $master] $inst
  }
  dict set place_of $name [center $inst]
}
foreach family [dict keys $pools] {
  set named [lmap inst [dict get $pools $family] {list [$inst getName] $inst}]
  dict set pools $family [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
}
puts "metal: spares by family: [lsort -stride 2 [dict map {family insts} $pools {llength $insts}]], [dict size $taps] taps, [llength $diodes] diodes"

# PATCH CELLS
# Each copied gate and new flop of the patch is a cell of the assignment, with its inputs.
# Registers of the base that the patch reconnects are fixed loads.
set cells {}
dict for {cell entry} $copied {
  lassign $entry master pin connections
  dict set cells $cell [dict create family [cell_family $master] output $pin inputs $connections]
}
foreach item $new_flops {
  lassign $item cell q_net
  dict set cells $cell [dict create family sdfrbpq output Q inputs {}]
}
set fixed_pins {}
foreach item $register_pins {
  lassign $item kind name pin source
  if {$kind eq "new"} {
    dict with cells $name {
      lappend inputs $pin $source
    }
  } else {
    lappend fixed_pins [list [$block findInst $name] $pin $source]
  }
}
set needed {}
dict for {cell entry} $cells {
  dict incr needed [dict get $entry family]
}
dict for {family count} $needed {
  set have [expr {[dict exists $pools $family] ? [llength [dict get $pools $family]] : 0}]
  if {$have < $count} {
    error "metal: the patch needs $count cells of family $family and the change order's set has $have"
  }
}

# ASSIGNMENT MODEL
# Nets are keyed by their driver: a copied gate, a new flop or a tap buffer. A load on a base
# net costs its distance to the nearest pin of a net that carries the value. A new flop's net
# also holds the scan successor of the spare that takes it.
set net_members {}
set cell_nets {}
set attach {}
proc add_member {key member} {
  global net_members cell_nets
  dict lappend net_members $key $member
  if {[lindex $member 0] eq "cell"} {
    set cell [lindex $member 1]
    if {![dict exists $cell_nets $cell] || $key ni [dict get $cell_nets $cell]} {
      dict lappend cell_nets $cell $key
    }
  }
}

proc value_nets {names} {
  global block
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc tap_of {names} {
  global taps
  foreach name $names {
    if {[dict exists $taps $name]} {
      return [dict get $taps $name]
    }
  }
  return ""
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}

proc source_key {source} {
  switch -- [lindex $source 0] {
    gate {return "gate [lindex $source 1]"}
    register {return "flop [lindex $source 1]"}
    nets {
      set tap [tap_of [lindex $source 1]]
      if {$tap ne ""} {
        return "tap [$tap getName]"
      }
    }
  }
  return ""
}

dict for {cell entry} $cells {
  add_member "[expr {[dict get $entry family] eq "sdfrbpq" ? "flop" : "gate"}] $cell" [list cell $cell]
  foreach {pin source} [dict get $entry inputs] {
    set key [source_key $source]
    if {$key ne ""} {
      add_member $key [list cell $cell]
    } elseif {[lindex $source 0] eq "nets"} {
      set points {}
      foreach net [value_nets [lindex $source 1]] {
        lappend points {*}[net_points $net]
      }
      dict lappend attach $cell $points
    }
  }
}
foreach item $fixed_pins {
  lassign $item inst pin source
  set key [source_key $source]
  if {$key ne ""} {
    add_member $key [list fixed {*}[center $inst]]
  }
}
dict for {key members} $net_members {
  if {[lindex $key 0] eq "tap"} {
    add_member $key [list fixed {*}[center [$block findInst [lindex $key 1]]]]
  }
}

# Scan successors of each spare flop, which stay on its output.
set scan_points {}
foreach inst [dict get $pools sdfrbpq] {
  set points {}
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend points [center [$iterm getInst]]
      }
    }
  }
  dict set scan_points [$inst getName] $points
}

set spare_of {}
set cell_of {}
proc net_cost {key} {
  global net_members spare_of place_of scan_points
  set xs {}
  set ys {}
  foreach member [dict get $net_members $key] {
    if {[lindex $member 0] eq "fixed"} {
      lappend xs [lindex $member 1]
      lappend ys [lindex $member 2]
    } elseif {[dict exists $spare_of [lindex $member 1]]} {
      set spare [dict get $spare_of [lindex $member 1]]
      lassign [dict get $place_of $spare] x y
      lappend xs $x
      lappend ys $y
      if {[lindex $key 0] eq "flop" && [lindex $member 1] eq [lindex $key 1]} {
        foreach point [dict get $scan_points $spare] {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc attach_cost {cell} {
  global attach spare_of place_of
  if {$cell eq "" || ![dict exists $attach $cell] || ![dict exists $spare_of $cell]} {
    return 0
  }
  lassign [dict get $place_of [dict get $spare_of $cell]] x y
  set cost 0
  foreach points [dict get $attach $cell] {
    set nearest ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      incr cost $nearest
    }
  }
  return $cost
}

proc cells_cost {list} {
  global cell_nets
  set keys {}
  set cost 0
  foreach cell $list {
    if {$cell eq ""} {
      continue
    }
    foreach key [dict get $cell_nets $cell] {
      dict set keys $key 1
    }
    incr cost [attach_cost $cell]
  }
  foreach key [dict keys $keys] {
    incr cost [net_cost $key]
  }
  return $cost
}

proc assign {cell spare} {
  global spare_of cell_of
  if {$cell eq ""} {
    return
  }
  dict set spare_of $cell $spare
  dict set cell_of $spare $cell
}

# FIRST ASSIGNMENT
# The cell with the most pins already fixed goes first, to the free spare of its family that
# costs least, until every cell has a spare.
proc anchors {cell} {
  global cell_nets net_members spare_of attach
  set count [expr {[dict exists $attach $cell] ? [llength [dict get $attach $cell]] : 0}]
  foreach key [dict get $cell_nets $cell] {
    foreach member [dict get $net_members $key] {
      if {[lindex $member 0] eq "fixed" || ([lindex $member 1] ne $cell && [dict exists $spare_of [lindex $member 1]])} {
        incr count
      }
    }
  }
  return $count
}

set waiting [lsort -dictionary [dict keys $cells]]
while {[llength $waiting] > 0} {
  set best ""
  foreach cell $waiting {
    set count [anchors $cell]
    if {$best eq "" || $count > $best_count} {
      set best $cell
      set best_count $count
    }
  }
  set choice ""
  foreach inst [dict get $pools [dict get $cells $best family]] {
    set spare [$inst getName]
    if {[dict exists $cell_of $spare]} {
      continue
    }
    dict set spare_of $best $spare
    set cost [cells_cost [list $best]]
    if {$choice eq "" || $cost < $choice_cost} {
      set choice $spare
      set choice_cost $cost
    }
  }
  assign $best $choice
  set waiting [lsearch -all -inline -not -exact $waiting $best]
}
set first_cost [cells_cost [dict keys $cells]]

# SWAPS
# Two spares of a family, used or free, trade cells while the half-perimeter wire length of
# the touched nets falls.
for {set pass 1} {$pass <= 30} {incr pass} {
  set swaps 0
  foreach family [lsort [dict keys $pools]] {
    set spares [lmap inst [dict get $pools $family] {$inst getName}]
    for {set i 0} {$i < [llength $spares]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $spares]} {incr j} {
        set a [lindex $spares $i]
        set b [lindex $spares $j]
        set cell_a [expr {[dict exists $cell_of $a] ? [dict get $cell_of $a] : ""}]
        set cell_b [expr {[dict exists $cell_of $b] ? [dict get $cell_of $b] : ""}]
        if {$cell_a eq "" && $cell_b eq ""} {
          continue
        }
        set old [cells_cost [list $cell_a $cell_b]]
        dict unset cell_of $a
        dict unset cell_of $b
        assign $cell_a $b
        assign $cell_b $a
        if {[cells_cost [list $cell_a $cell_b]] < $old} {
          incr swaps
          continue
        }
        dict unset cell_of $a
        dict unset cell_of $b
        assign $cell_a $a
        assign $cell_b $b
      }
    }
  }
  if {$swaps == 0} {
    break
  }
}
set final_cost [cells_cost [dict keys $cells]]
puts [format "metal: assignment of %d cells, wire length %.0f um first, %.0f um after %d passes of swaps" \
  [dict size $cells] [expr {$first_cost / double($dbu)}] [expr {$final_cost / double($dbu)}] $pass]

# CONNECTIONS
set touched_nets {}
proc connect {iterm net} {
  global touched_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    dict set touched_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc new_net {name} {
  global block touched_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "metal: cannot create net $name"
  }
  dict set touched_nets $name $net
  return $net
}

proc spare_inst {cell} {
  global block spare_of
  return [$block findInst [dict get $spare_of $cell]]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Free spare buffers of the set, the nearest to a point first.
proc take_buffer {x y} {
  global pools cell_of
  set best ""
  foreach inst [dict get $pools buf] {
    if {[dict exists $cell_of [$inst getName]]} {
      continue
    }
    lassign [center $inst] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free spare buffer is left in the change order's set"
  }
  dict set cell_of [$best getName] buffer
  return $best
}

proc open_output {inst pin} {
  set iterm [pin_of $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    return [$iterm getNet]
  }
  set net [new_net [$inst getName]_out]
  connect $iterm $net
  return $net
}

set driver_nets {}
dict for {cell entry} $cells {
  set inst [spare_inst $cell]
  set key "[expr {[dict get $entry family] eq "sdfrbpq" ? "flop" : "gate"}] $cell"
  dict set driver_nets $key [open_output $inst [dict get $entry output]]
}

# A base value goes to its tap buffer where one sits on it. Else a load takes the net of the
# value nearest to it with fewer than 8 loads. Where every such net has 8, the spare buffer
# nearest the u_select load of the net with the most setup slack takes that load and the new
# one.
set buffered {}
set moved_loads {}
proc pin_slack {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return 1e9
  }
  set value [get_property $pin slack_max]
  return [expr {$value eq "INF" ? 1e9 : $value}]
}

proc nearest_distance {net x y} {
  set best ""
  foreach point [net_points $net] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc value_net {names iterm} {
  global buffered driver_nets moved_loads
  set tap [tap_of $names]
  if {$tap ne ""} {
    set key "tap [$tap getName]"
    if {![dict exists $driver_nets $key]} {
      dict set driver_nets $key [open_output $tap X]
    }
    return [dict get $driver_nets $key]
  }
  lassign [center [$iterm getInst]] x y
  set nets [value_nets $names]
  if {[dict exists $buffered [lindex $names 0]]} {
    lappend nets {*}[dict get $buffered [lindex $names 0]]
  }
  set best ""
  set nearest ""
  foreach net $nets {
    set distance [nearest_distance $net $x $y]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[loads $net] < 8 && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }
  set moved ""
  foreach load [$nearest getITerms] {
    if {[$load isOutputSignal] || ![string match u_select/* [[$load getInst] getName]] || [is_spare [$load getInst]]} {
      continue
    }
    set slack [pin_slack $load]
    if {$moved eq "" || $slack > $moved_slack} {
      set moved $load
      set moved_slack $slack
    }
  }
  if {$moved eq ""} {
    error "metal: every net of [lindex $names 0] has 8 loads and none in u_select"
  }
  set buffer [take_buffer {*}[center [$moved getInst]]]
  set branch [new_net [$buffer getName]_out]
  connect [pin_of $buffer X] $branch
  connect $moved $branch
  connect [pin_of $buffer A] $nearest
  dict lappend buffered [lindex $names 0] $branch
  lappend moved_loads [list [$buffer getName] [$nearest getName] [[$moved getInst] getName]/[[$moved getMTerm] getName]]
  puts "metal: every net of [lindex $names 0] has 8 loads, spare [$buffer getName] takes [[$moved getInst] getName] and the new loads"
  return $branch
}

# Constants stay on the tie of a used spare where it has the value, or else take the nearest
# tie net of the set with room.
proc tie_net {value iterm} {
  global tie_nets
  set current [$iterm getNet]
  if {$current ne "NULL" && $current in [dict get $tie_nets $value]} {
    return $current
  }
  lassign [center [$iterm getInst]] x y
  set best ""
  foreach net [dict get $tie_nets $value] {
    if {[loads $net] >= 8} {
      continue
    }
    set distance [nearest_distance $net $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no tie net of value $value with room in the change order's set"
  }
  return $best
}

proc source_net {source iterm} {
  global driver_nets
  switch -- [lindex $source 0] {
    constant {return [tie_net [lindex $source 1] $iterm]}
    nets {return [value_net [lindex $source 1] $iterm]}
    gate {return [dict get $driver_nets "gate [lindex $source 1]"]}
    register {return [dict get $driver_nets "flop [lindex $source 1]"]}
  }
  error "metal: unknown source $source"
}

set new_loads {}
foreach cell [lsort -dictionary [dict keys $cells]] {
  set inst [spare_inst $cell]
  foreach {pin source} [dict get $cells $cell inputs] {
    set iterm [pin_of $inst $pin]
    set net [source_net $source $iterm]
    connect $iterm $net
    dict lappend new_loads [$net getName] $iterm
  }
}
set changed {}
foreach item $fixed_pins {
  lassign $item inst pin source
  set iterm [pin_of $inst $pin]
  set net [source_net $source $iterm]
  connect $iterm $net
  dict lappend new_loads [$net getName] $iterm
  lappend changed $inst
}
puts "metal: [dict size $cells] spares connected, [llength $changed] registers reconnected, [llength $moved_loads] base loads moved behind spare buffers"

# FANOUT
# A new net over 8 loads gives its loads, in groups of at most 8 along its longer side, to
# spare buffers nearest each group. Loads that the net had before stay on the driver.
set splits {}
dict for {key net} $driver_nets {
  if {[loads $net] <= 8} {
    continue
  }
  set movable {}
  foreach iterm [dict get $new_loads [$net getName]] {
    if {[$iterm getNet] eq $net} {
      lappend movable $iterm
    }
  }
  set kept [expr {[loads $net] - [llength $movable]}]
  set groups [expr {([llength $movable] + 7) / 8}]
  if {$kept + $groups > 8} {
    error "metal: net [$net getName] has $kept loads of its own and [llength $movable] new ones"
  }
  set xs [lmap iterm $movable {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $movable {lindex [center [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order {}
  foreach iterm $movable {
    lappend order [list [lindex [center [$iterm getInst]] $axis] [[$iterm getInst] getName] $iterm]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -dictionary -index 1 $order]] {lindex $item 2}]
  set size [expr {([llength $order] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $order [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [take_buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set branch [new_net [$buffer getName]_out]
    connect [pin_of $buffer X] $branch
    foreach iterm $members {
      connect $iterm $branch
    }
    connect [pin_of $buffer A] $net
    lappend splits [list [$net getName] [$buffer getName] [llength $members]]
  }
  puts "metal: [$net getName] split over $groups spare buffers, [llength $movable] loads"
}

# SELF-CHECK
# The patched registers' inputs in the database are simulated again against the patched
# synthesis, each spare flop under the name of the register that it holds.
set spare_registers {}
foreach item $new_flops {
  dict set spare_registers [dict get $spare_of [lindex $item 0]] [register_name [lindex $item 0]]
}
set module {csd_select$csd.u_select}
set orfs [index_module [read_module $::env(ECO_SYNTH) $module]]
read_functions $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
map_select_ports $::env(ECO_SYNTH)
set pattern_bits 4096
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
set patterns {}
set db_values {}
pair_unmapped_inputs
set db_values {}
set orfs_pins {}
dict for {cell entry} [dict get $orfs cells] {
  if {[is_register [lindex $entry 0]]} {
    dict set orfs_pins [register_name $cell] [lindex $entry 1]
  }
}
set checked 0
foreach item $register_pins {
  lassign $item kind name pin
  set inst [expr {$kind eq "new" ? [spare_inst $name] : [$block findInst $name]}]
  set register [db_register_name $inst]
  if {[db_value [[$inst findITerm $pin] getNet]] != [netlist_value orfs [dict get $orfs_pins $register $pin]]} {
    error "metal: $register/$pin in the database differs from the patched synthesis"
  }
  incr checked
}
puts "metal: $checked patched register pins simulated equal to the patched synthesis"

# INSTANCES
proc check_instances {} {
  global block before
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  if {$changed > 0 || [llength [$block getInsts]] != [dict size $before]} {
    error "metal: $changed instances new or changed, [llength [$block getInsts]] instances against [dict size $before] at the start"
  }
  puts "metal: every instance of the start kept its master, place and orientation, none created"
}
check_instances

# MAPPING
set used {}
set left {}
foreach family [lsort [dict keys $pools]] {
  foreach inst [dict get $pools $family] {
    regexp {^u_select/spare_(copy|select)_} [$inst getName] -> cluster
    set key "$cluster [[$inst getMaster] getName]"
    if {[dict exists $cell_of [$inst getName]]} {
      dict incr used $key
    } else {
      dict incr left [[$inst getMaster] getName]
    }
  }
}
set tapped 0
dict for {name tap} $taps {
  if {[[$tap findITerm X] getNet] ne "NULL"} {
    incr tapped
  }
}
dict for {key count} $used {
  puts [format "metal: used %-24s %3d" $key $count]
}
puts "metal: $tapped tap buffers used"
dict for {master count} $left {
  puts [format "metal: left %-24s %3d" $master $count]
}
set channel [open $eco_build/reports/8_eco_mapping.rpt w]
foreach cell [lsort -dictionary [dict keys $spare_of]] {
  puts $channel "$cell [dict get $spare_of $cell]"
}
foreach item $splits {
  puts $channel "split $item"
}
foreach item $moved_loads {
  puts $channel "moved $item"
}
close $channel

# TIMING
# Patch endpoints: the changed threshold registers and the spare flops that hold new
# registers.
proc patch_ends {} {
  global changed new_flops
  set ends {}
  foreach inst $changed {
    lappend ends [get_pins [$inst getName]/D]
  }
  foreach item $new_flops {
    lappend ends [get_pins [[spare_inst [lindex $item 0]] getName]/D]
  }
  return $ends
}

proc report_patch {label report} {
  set ends [patch_ends]
  report_checks -to $ends -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $report
  report_checks -to $ends -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "metal: %s, patch setup slack %.3f ns (slow), hold slack %.3f ns (fast), block setup WNS %.3f ns, hold WNS %.3f ns, %d slew, %d cap, %d fanout violations" \
    $label [get_property [find_timing_paths -to $ends -path_delay max -corner slow] slack] \
    [get_property [find_timing_paths -to $ends -path_delay min -corner fast] slack] \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

estimate_parasitics -placement
report_patch "placement parasitics" $eco_build/reports/8_eco_patch.rpt

if {!$routed} {
  write_db $eco_build/8_eco.odb
  exit
}

# ROUTING
# Every net whose connections changed loses its wires, tie nets included.
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}

proc find_by_name {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [db_name $name]]
  }
  return $object
}

set rerouted 0
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    unroute $net
    incr rerouted
  }
}
puts "metal: $rerouted nets routed again"
global_route -end_incremental

# An incremental detailed route can stop with DRT-1231 on a pin of a net that the change did
# not touch. That net loses its wires too, and the route runs again.
proc route {} {
  global eco_build block
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $eco_build/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set lines [lsearch -all -inline [split $messages "\n"] *DRT-1231*]
    if {[llength $lines] == 0} {
      error $message
    }
    set nets {}
    foreach line $lines {
      foreach {-> inst_name pin} [regexp -all -inline {([^\s/]\S*)/(\w+)} $line] {
        set inst [find_by_name Inst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm $pin] getNet]
        }
      }
      foreach {-> name} [regexp -all -inline {net (\S+)} $line] {
        if {[find_by_name Net $name] ne "NULL"} {
          lappend nets [find_by_name Net $name]
        }
      }
    }
    if {[llength $nets] == 0} {
      error "metal: DRT-1231 names no net of the database: [lindex $lines 0]"
    }
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
      puts "metal: DRT-1231 on [$net getName], its wires go too"
      unroute $net
    }
    global_route -end_incremental
  }
  error "metal: detailed routing stopped three times"
}
route

# ANTENNAS
# No cell may be added, so a net over the ratio takes the free diode of the set that lies
# nearest to the wires that charge the gate, and is routed again, up to three rounds. Those
# wires are the island of the violating layer and below that touches the gate's pin: a diode
# beside the driver does not help where the driver joins the gate only on a higher layer.

# Violating pins of the report, each with its layer. The report lists every pin of such a
# net and marks the violating layers.
proc antenna_pins {report} {
  check_antennas -report_file $report
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
      set pin_inst $inst
      set pin_name $pin
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer_name]} {
      set layer $layer_name
    } elseif {[string match *VIOLATED* $line]} {
      set entry [list $net $pin_inst $pin_name $layer]
      if {$entry ni $pins} {
        lappend pins $entry
      }
    }
  }
  close $channel
  return $pins
}

# Wire and via boxes of a net on the routing levels up to the given one, each with the
# levels it spans.
proc wire_boxes {net level} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        set low [[$via getBottomLayer] getRoutingLevel]
        set high [[$via getTopLayer] getRoutingLevel]
      } else {
        set low [[$path_shape cget -layer] getRoutingLevel]
        set high $low
      }
      if {$low > 0 && $high <= $level} {
        lappend boxes [list $low $high [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc boxes_touch {a b} {
  lassign $a a_low a_high a_x0 a_y0 a_x1 a_y1
  lassign $b b_low b_high b_x0 b_y0 b_x1 b_y1
  return [expr {$a_low <= $b_high && $b_low <= $a_high && $a_x0 <= $b_x1 && $b_x0 <= $a_x1 && $a_y0 <= $b_y1 && $b_y0 <= $a_y1}]
}

# The boxes that connect to the pin without going above the level.
proc pin_island {net iterm level} {
  set boxes [wire_boxes $net $level]
  set pin_box [$iterm getBBox]
  set seed [list 1 1 [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
  set island {}
  set open {}
  set rest {}
  foreach box $boxes {
    if {[boxes_touch $box $seed]} {
      lappend open $box
    } else {
      lappend rest $box
    }
  }
  while {[llength $open] > 0} {
    set box [lindex $open end]
    set open [lrange $open 0 end-1]
    lappend island $box
    set left {}
    foreach other $rest {
      if {[boxes_touch $box $other]} {
        lappend open $other
      } else {
        lappend left $other
      }
    }
    set rest $left
  }
  return $island
}

proc box_distance {x y box} {
  lassign $box low high x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

proc diode_pin {diode} {
  foreach iterm [$diode getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "metal: diode [$diode getName] has no signal pin"
}

set diodes_used {}
for {set round 0} {1} {incr round} {
  set violating [antenna_pins $eco_build/reports/8_eco_antennas.rpt]
  puts "metal: antenna check $round, [llength [lsort -unique [lmap entry $violating {lindex $entry 0}]]] nets over the ratio"
  if {[llength $violating] == 0 || $round == 3} {
    break
  }

  # Islands are read before any wire goes.
  set targets {}
  foreach entry $violating {
    lassign $entry name pin_inst pin_name layer_name
    set net [find_by_name Net $name]
    set inst [find_by_name Inst $pin_inst]
    set layer [[$block getTech] findLayer $layer_name]
    if {$net eq "NULL" || $inst eq "NULL" || $layer eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      puts "metal: antenna report names $name, $pin_inst/$pin_name or $layer_name, which the database does not have"
      continue
    }
    set island [pin_island $net [$inst findITerm $pin_name] [$layer getRoutingLevel]]
    if {[llength $island] == 0} {
      lassign [center $inst] x y
      set island [list [list 1 1 $x $y $x $y]]
    }
    lappend targets [list $net $pin_inst $island]
  }

  global_route -start_incremental
  foreach target $targets {
    lassign $target net pin_inst island
    set best ""
    foreach diode $diodes {
      if {[[diode_pin $diode] getNet] ne "NULL"} {
        continue
      }
      lassign [center $diode] diode_x diode_y
      set distance [tcl::mathfunc::min {*}[lmap box $island {box_distance $diode_x $diode_y $box}]]
      if {$best eq "" || $distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "metal: no free diode of the set for [$net getName]"
      continue
    }
    connect [diode_pin $best] $net
    lappend diodes_used $best
    unroute $net
    puts [format "metal: %s takes diode %s, %.1f um from the wires at %s (%d boxes)" [$net getName] [$best getName] [expr {$best_distance / double($dbu)}] $pin_inst [llength $island]]
  }
  global_route -end_incremental
  route
}
if {![design_is_routed]} {
  error "metal: unrouted nets remain"
}
check_placement -verbose
check_supplies
check_instances
puts "metal: [llength $diodes_used] diodes of the set used"
write_db $eco_build/8_eco.odb
