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
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# PATCH
# The patch stage lists the gates to copy, the new flops and the register pins to connect.
# New cells join the region whose group holds the cells of u_select.
source $eco_build/patch_ports.tcl

set group NULL
foreach region [$block getRegions] {
  foreach candidate [$region getGroups] {
    foreach inst [$candidate getInsts] {
      if {[string match u_select/* [$inst getName]]} {
        set group $candidate
        break
      }
    }
  }
  if {$group ne "NULL"} {
    break
  }
}
if {$group eq "NULL"} {
  error "eco: no region holds the cells of u_select"
}
set box [lindex [$region getBoundaries] 0]
puts "eco: region [$region getName], group [$group getName], [llength [$group getInsts]] cells"
set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
set center_y [expr {([$box yMin] + [$box yMax]) / 2}]

set added {}
set touched_nets {}
set touched_insts {}
set serial 0

proc new_net {name} {
  global block serial touched_nets
  set name [db_name u_select/$name]
  if {[$block findNet $name] ne "NULL"} {
    set name ${name}_eco[incr serial]
  }
  set net [odb::dbNet_create $block $name]
  dict set touched_nets [$net getName] $net
  return $net
}

proc new_inst {master name} {
  global block added center_x center_y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name u_select/$name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $master u_select/$name"
  }
  $inst setLocation $center_x $center_y
  lappend added $inst
  return $inst
}

proc connect {iterm net} {
  global touched_nets touched_insts
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] $net
  dict set touched_insts [[$iterm getInst] getName] [$iterm getInst]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

# Of the database nets that carry a value (a net and its buffer branches), a new load takes
# one with fewer than 8 loads, with some slack left at placement parasitics, on a buffer
# rather than on the gate of a buffered value, and of those the one that reaches the
# selection region first, counting 2 ps for each um from its driver. A long new wire on that
# gate would slow all of its branches. Where every net has 8 loads, a new buffer takes the
# new loads and one old load of u_select.
proc driver_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc arrival {net} {
  global center_x center_y dbu
  set pin [driver_pin $net]
  if {$pin eq ""} {
    return 0.0
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set distance [expr {(abs($x - $center_x) + abs($y - $center_y)) / double($dbu)}]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) + 0.002 * $distance}]
}

proc slack {pin} {
  if {$pin eq ""} {
    return 1e9
  }
  set value [get_property $pin slack_max]
  return [expr {$value eq "INF" ? 1e9 : $value}]
}

set splits {}
set tapped {}
proc pick_net {names} {
  global block splits center_x center_y tapped
  set key [lindex $names 0]
  set nets [lmap name $names {$block findNet $name}]
  if {[dict exists $splits $key]} {
    lappend nets {*}[dict get $splits $key]
  }
  set best ""
  foreach net $nets {
    if {[loads $net] >= 8} {
      continue
    }
    set driver [$net getFirstOutput]
    set on_gate [expr {[llength $nets] > 1 && $driver ne "NULL" && ![is_buffer [[[$driver getInst] getMaster] getName]]}]
    set score [list [expr {[slack [driver_pin $net]] < 0.2}] $on_gate [arrival $net]]
    if {$best eq "" || [lrange $score 0 1] < [lrange $best_score 0 1]
        || ([lrange $score 0 1] == [lrange $best_score 0 1] && [lindex $score 2] < [lindex $best_score 2])} {
      set best $net
      set best_score $score
    }
  }
  if {$best ne ""} {
    if {[$block findNet [$best getName]] in [lmap name $names {$block findNet $name}]} {
      dict set tapped [$best getName] $best
    }
    return $best
  }

  set net [lindex $nets 0]
  set moved ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match u_select/* [[$iterm getInst] getName]]
        && ($moved eq "" || [slack [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] > $moved_slack)} {
      set moved $iterm
      set moved_slack [slack [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {$moved eq ""} {
    error "eco: every net of $key has 8 loads and none in u_select"
  }
  set buffer [new_inst sg13g2_buf_2 eco_split[dict size $splits]]
  $buffer setLocation $center_x $center_y
  set branch [new_net eco_split[dict size $splits]]
  connect [$buffer findITerm A] $net
  connect [$buffer findITerm X] $branch
  connect $moved $branch
  dict lappend splits $key $branch
  puts "eco: every net of $key has 8 loads, a new buffer takes [[$moved getInst] getName] and the new loads"
  return $branch
}

# Constants go to tie cells, at most 8 loads each, as the scan stage shares them.
set tie_nets {1 {} 0 {}}
proc tie_net {value} {
  global tie_nets
  foreach net [dict get $tie_nets $value] {
    if {[loads $net] < 8} {
      return $net
    }
  }
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set name eco_tie${value}_[llength [dict get $tie_nets $value]]
  set inst [new_inst $master $name]
  set net [new_net $name]
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  dict lappend tie_nets $value $net
  return $net
}

# The base's own loads on every net that the patch can tap, before the patch: their worst
# setup slack and slew at placement parasitics.
proc base_loads {net} {
  global before
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $before [[$iterm getInst] getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc load_figures {net} {
  set worst_slack 1e9
  set worst_slew 0.0
  foreach pin [base_loads $net] {
    set worst_slack [expr {min($worst_slack, [slack $pin])}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  return [list $worst_slack $worst_slew]
}

estimate_parasitics -placement
set tap_candidates {}
foreach entry [concat [lmap {cell entry} $copied {lindex $entry 2}] [lmap item $register_pins {list - [lindex $item 3]}]] {
  foreach {input source} $entry {
    if {[lindex $source 0] eq "nets"} {
      foreach name [lindex $source 1] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $tap_candidates $name]} {
          dict set tap_candidates $name [load_figures $net]
        }
      }
    }
  }
}
puts "eco: [dict size $tap_candidates] base nets that the patch can tap"

# New registers are scan flops, like every flop of the base.
set flop_nets {}
set new_flop_insts {}
foreach item $new_flops {
  lassign $item cell q_net
  set inst [new_inst sg13g2_sdfrbpq_1 $cell]
  set net [new_net $q_net]
  [$inst findITerm Q] connect $net
  dict set flop_nets $cell $net
  dict set new_flop_insts $cell $inst
}

estimate_parasitics -placement
set gate_nets {}
dict for {cell entry} $copied {
  lassign $entry master pin connections
  set inst [new_inst $master eco$cell]
  set net [new_net eco_net$cell]
  [$inst findITerm $pin] connect $net
  dict set gate_nets $cell $net
}

proc source_net {source} {
  global flop_nets gate_nets
  switch -- [lindex $source 0] {
    constant {return [tie_net [lindex $source 1]]}
    nets {return [pick_net [lindex $source 1]]}
    register {return [dict get $flop_nets [lindex $source 1]]}
    gate {return [dict get $gate_nets [lindex $source 1]]}
  }
  error "eco: unknown source $source"
}

dict for {cell entry} $copied {
  lassign $entry master pin connections
  set inst [$block findInst [db_name u_select/eco$cell]]
  foreach {input source} $connections {
    connect [$inst findITerm $input] [source_net $source]
  }
}

set changed {}
foreach item $register_pins {
  lassign $item kind name pin source
  if {$kind eq "new"} {
    set inst [dict get $new_flop_insts $name]
  } else {
    set inst [$block findInst $name]
    lappend changed $inst
  }
  connect [$inst findITerm $pin] [source_net $source]
}
puts "eco: [llength $added] cells added by the patch, [llength [lsort -unique $changed]] registers reconnected"

# SELF-CHECK
# The patched registers' inputs in the database are simulated again against the patched
# synthesis before anything is placed.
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
  set inst [expr {$kind eq "new" ? [dict get $new_flop_insts $name] : [$block findInst $name]}]
  set register [db_register_name $inst]
  if {[db_value [[$inst findITerm $pin] getNet]] != [netlist_value orfs [dict get $orfs_pins $register $pin]]} {
    error "eco: $register/$pin in the database differs from the patched synthesis"
  }
  incr checked
}
puts "eco: $checked patched register pins simulated equal to the patched synthesis"

# DEAD GATES
# A gate of u_select whose output lost its last load goes, and so on up its cone.
set removed 0
proc sweep {net} {
  global removed touched_nets
  if {[loads $net] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_register $master] || !([string match u_select/* [$inst getName]] || [is_buffer $master])} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  foreach input $inputs {
    sweep $input
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}
puts "eco: $removed dead cells removed"

# PLACEMENT
# New cells start at the mean of the cells that they connect to, inside the selection
# region, and are legalized there while every other cell is held.
proc region_point {x y} {
  global box dbu
  set margin [expr {10 * $dbu}]
  return [list [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}] \
    [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $margin)}]]
}
foreach inst $added {
  $inst setLocation $center_x $center_y
  $group addInst $inst
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation {*}[region_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# Only the cells in the list move; every other cell is held.
proc legalize {free} {
  global block
  set free_names {}
  foreach inst $free {
    dict set free_names [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize $added

# CLOCK AND SCAN
# Each new flop joins the nearest clock leaf of u_select with fewer than 8 sinks, the nearest
# scan-enable net of u_select with fewer than 8 loads, and the scan chain after the nearest
# flop of u_select whose successor is in u_select too.
proc centroid {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc nearest_net {inst nets} {
  lassign [$inst getLocation] x y
  set best ""
  foreach net $nets {
    if {[loads $net] >= 8} {
      continue
    }
    lassign [centroid $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no net with room for [$inst getName]"
  }
  return $best
}

proc scan_successor {flop} {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

set clock_leaves {}
set enable_nets {}
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match u_select/* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]
      || [dict exists $new_flop_insts [plain_name [string range [$inst getName] 9 end]]]} {
    continue
  }
  dict set clock_leaves [[[$inst findITerm CLK] getNet] getName] [[$inst findITerm CLK] getNet]
  dict set enable_nets [[[$inst findITerm SCE] getNet] getName] [[$inst findITerm SCE] getNet]
  lappend chain_flops $inst
}

foreach inst [dict values $new_flop_insts] {
  connect [$inst findITerm CLK] [nearest_net $inst [dict values $clock_leaves]]
  connect [$inst findITerm SCE] [nearest_net $inst [dict values $enable_nets]]

  lassign [$inst getLocation] x y
  set best ""
  foreach flop $chain_flops {
    set next [scan_successor $flop]
    if {$next eq "" || ![string match u_select/* [[$next getInst] getName]] || [loads [[$flop findITerm Q] getNet]] >= 8} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain position for [$inst getName]"
  }
  set next [scan_successor $best]
  connect [$inst findITerm SCD] [[$best findITerm Q] getNet]
  connect $next [[$inst findITerm Q] getNet]
  lappend chain_flops $inst
  puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], scan after [$best getName]"
}
check_supplies

# TAP BUFFERS
# The new loads on a tapped base net lie in the selection region, so the net gains the wire
# from its driver to the region. On run 15 the value net of a sg13g2_nand2_1 in u_stat then
# carried 177 fF at 1.64 ns, and 28 of u_stat's own endpoints missed setup by up to 0.289 ns.
# Where the patch costs a net's base loads setup slack or slew, a buffer of the patch beside
# the driver takes the new loads, and the base net keeps its own wire. Taps are buffered worst
# first, within the cells that the budget leaves. Worst is the smaller of the setup slack and
# the slew margin against the cells' limit at slow (2.507 ns).
estimate_parasitics -placement
set cell_budget 150
set tap_reserve 11
set tap_list {}
dict for {name net} $tapped {
  lassign [dict get $tap_candidates $name] slack_before slew_before
  lassign [load_figures $net] slack_after slew_after
  set lost [expr {$slack_before - $slack_after}]
  set slowed [expr {$slew_after - $slew_before}]
  if {($lost > 0.01 && $slack_after < 0.2) || ($slowed > 0.2 && $slew_after > 1.0)} {
    set margin [expr {min($slack_after, 2.507 - $slew_after)}]
    lappend tap_list [list $margin $name $slack_before $slack_after $slew_before $slew_after]
  }
}
set taps {}
proc tap {name} {
  global tapped added taps
  set net [dict get $tapped $name]
  set driver [$net getFirstOutput]
  set buffer [new_inst sg13g2_buf_2 eco_tap[llength $taps]]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set branch [new_net eco_tap[llength $taps]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $added && [$iterm getInst] ne $buffer} {
      connect $iterm $branch
    }
  }
  connect [$buffer findITerm A] $net
  connect [$buffer findITerm X] $branch
  lappend taps $buffer
  dict unset tapped $name
  return $buffer
}

# Two cells of the budget are kept for the patch's own paths, which are measured after
# repair. The estimate reads these long nets optimistic: on run 16 the entry enables read
# 2.0 to 2.2 ns of slew here and 2.86 ns at sign-off where they were left without a tap.
set tap_room [expr {$cell_budget - $tap_reserve - [llength $added]}]
set tap_list [lsort -real -index 0 $tap_list]
puts "eco: [dict size $tapped] base nets tapped, [llength $tap_list] slowed by the patch"
set chosen {}
foreach item $tap_list {
  lassign $item margin name slack_before slack_after slew_before slew_after
  if {[llength $chosen] >= $tap_room} {
    puts [format "eco: no tap buffer on %s, %.3f ns of slack and %.3f ns of slew with the patch" $name $slack_after $slew_after]
    continue
  }
  lappend chosen $name
  tap $name
  puts [format "eco: tap buffer on %s, base loads %.3f ns before the patch, %.3f ns with it, slew %.3f to %.3f ns" \
    $name $slack_before $slack_after $slew_before $slew_after]
}
puts "eco: [llength $taps] tap buffers on slowed nets"
if {[llength $taps] > 0} {
  legalize $taps
}
estimate_parasitics -placement

# TIMING REPAIR
# Only the patch may change: every start cell and net is held but the registers of u_select
# that the patch connects to, and the repairs size the new cells and buffer their own nets.
proc hold_start {} {
  global block before touched_insts added held_insts held_nets
  set held_insts {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $touched_insts [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set new_nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set new_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}

proc release_start {} {
  global held_insts held_nets
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# Repair cells join the region with the patch. Repair also sizes patch cells up in place, so
# every new cell is legalized again; on run 15 two sg13g2_nor4_2 left that way overlapped
# their neighbours and the router kept four shorts.
proc take_repair_cells {} {
  global block before added group
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && $inst ni $added} {
      lappend added $inst
      $group addInst $inst
    }
  }
  legalize $added
  estimate_parasitics -placement
}

hold_start
estimate_parasitics -placement
puts [format "eco: before repair, setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), placement parasitics" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set patch_ends {}
foreach inst [concat [dict values $new_flop_insts] $changed] {
  lappend patch_ends [get_pins [$inst getName]/D]
}
report_checks -to $patch_ends -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $eco_build/reports/8_eco_patch.rpt
report_checks -to $patch_ends -path_delay min -corner fast -group_path_count 3 -digits 3 >> $eco_build/reports/8_eco_patch.rpt
puts [format "eco: before repair, patch setup slack %.3f ns (slow), hold slack %.3f ns (fast)" \
  [get_property [find_timing_paths -to $patch_ends -path_delay max -corner slow] slack] \
  [get_property [find_timing_paths -to $patch_ends -path_delay min -corner fast] slack]]
repair_design
repair_timing -setup -setup_margin 0.05 -max_passes 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
release_start
take_repair_cells
puts [format "eco: after repair, patch setup slack %.3f ns (slow), hold slack %.3f ns (fast)" \
  [get_property [find_timing_paths -to $patch_ends -path_delay max -corner slow] slack] \
  [get_property [find_timing_paths -to $patch_ends -path_delay min -corner fast] slack]]

# PATCH PATH TAPS
# A patch endpoint still below 0.15 ns after repair gets a tap buffer on every tapped base net
# of its worst path, within the budget, and the new nets are repaired again. On run 16 the
# patch's floor_value[1] read -0.099 ns here and missed by 0.172 ns at sign-off, behind two
# sg13g2_buf_1 of u_stat that drove the wire to the region. Path objects do not outlive the
# next timing update, so the nets are read out first.
set late {}
foreach path [find_timing_paths -to $patch_ends -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -slack_max 0.15] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL" && [dict exists $tapped [$net getName]] && [$net getName] ni $late} {
      lappend late [$net getName]
    }
  }
}
set late_taps {}
foreach name $late {
  if {[llength $added] >= $cell_budget - 1} {
    puts "eco: no room for a tap buffer on $name"
    continue
  }
  lappend late_taps [tap $name]
  puts "eco: tap buffer on $name, on a patch path below 0.15 ns"
}
if {[llength $late_taps] > 0} {
  legalize $late_taps
  hold_start
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -max_passes 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  release_start
  take_repair_cells
}
puts [format "eco: %d tap buffers in all, patch setup slack %.3f ns (slow), hold slack %.3f ns (fast)" [llength $taps] \
  [get_property [find_timing_paths -to $patch_ends -path_delay max -corner slow] slack] \
  [get_property [find_timing_paths -to $patch_ends -path_delay min -corner fast] slack]]

# ROUTING
# Every net of a new, moved or reconnected cell loses its wires and is routed again.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      && ![dict exists $touched_insts $name]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $added] cells added, $moved start cells moved or resized, $rerouted nets routed again"
global_route -end_incremental
set drc_report $eco_build/reports/8_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# ANTENNAS
# A diode stays beside the pin that it protects, and joins the region when that pin is in it.
# The diodes are legalized with every other cell held, up to three rounds.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && $inst ni $added} {
      lappend added $inst
      lappend diodes $inst
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
      }
    }
  }
  legalize $diodes
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $eco_build/reports/8_eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies
puts "eco: [llength $added] cells added in all, antenna diodes included"
write_db $eco_build/8_eco.odb
