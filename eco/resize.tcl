source flow/setup.tcl
set_thread_count $::env(ECO_THREADS)
set eco_build $::env(ECO_BUILD)
set ::clock_tree_built 1
open_stage $eco_build/8_eco.odb

# POST-ROUTE REPAIR OF THE PATCH
# The patch is placed and repaired on placement estimates, which read its long nets
# optimistic: on run 16 the change order's own report read +0.291 ns on the nominal
# extraction and sign-off -0.072 ns, through a sg13g2_buf_2 tap buffer that drove 0.116 pF
# to the selection region in 0.485 ns. Here the routed patch is timed on its extraction at
# sign-off's corners (8_eco_slow.spef, 8_eco_fast.spef). On paths below the target, tap
# buffers move up their base buffer chains, and cells of the patch take a larger size of
# the same function, one at a time, while the endpoint gains, the net that feeds the cell
# keeps its slack and hold keeps 0.02 ns. Only cells that the change order added change:
# every start cell stays as it is, and no cell is added, since the patch uses 149 of its
# 150 cells.
set block [ord::get_db_block]

# NET NAMES
# A net may not share its name with an instance, in a Verilog netlist or in SPEF, where the
# reader takes net:N for a pin. The extraction stage renamed them the same way.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed"

# One estimate of every net sets up the estimator, the extraction then replaces it, and the
# nets that this stage changes get the placement estimate again (as in the base's rule rounds).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $eco_build/8_eco_$corner.spef
}
est::set_parasitics_src placement
set target [expr {[info exists ::env(RESIZE_TARGET)] ? $::env(RESIZE_TARGET) : 0.03}]

# The start database gives the names of the cells that the change order found there.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_names {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start_db

# Timing is read one pin at a time here, on one thread, so that the stage repeats exactly.
set_thread_count 1
proc next_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master all base size]} {
    return {}
  }
  set sizes {}
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster ${base}_$bigger] ne "NULL"} {
      lappend sizes ${base}_$bigger
    }
  }
  return $sizes
}

# The slack of the net that feeds a cell: the worst of its drivers' output pins.
proc input_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $driver slack_max])}]
    }
  }
  return $worst
}

proc failing_paths {target} {
  set failing {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max $target] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    lappend failing [list [get_property $path endpoint] $outputs]
  }
  return $failing
}

remove_fillers
set before [placement_snapshot]
global_route -start_incremental

# TAPS UP THE CHAIN
# A tap buffer takes the patch's loads off a value net of u_stat. The patch stage chose the
# net of a base buffer chain that its estimate placed nearest the selection region, so on
# run 16 the patch's floor_value[1] waited for two sg13g2_buf_1 of the chain (0.863 and 0.597
# ns) before its tap drove the wire to the region. A tap on a path below the target may
# move up its chain to any net with fewer than 8 loads, beside that net's driver, where the
# endpoint gains and the net keeps its slack. Every place is judged on the placement estimate
# of the nets that it changes (the tap's input nets and its output), the current one too.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc chain_nets {net} {
  set nets {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
  }
  return $nets
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc put_tap {tap net} {
  set input [$tap findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  foreach changed [list $old $net [[$tap findITerm X] getNet]] {
    est::estimate_parasitic_net [get_nets [$changed getName]]
  }
}

proc tap_slack {end tap} {
  set net [[$tap findITerm A] getNet]
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [list [get_property $end slack_max] [get_property $pin slack_max]]
}

set moved_taps 0
set seen_taps {}
set left_nets {}
foreach item [failing_paths $target] {
  lassign $item end outputs
  foreach pin $outputs {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![string match u_select/eco_tap* $name] || [dict exists $seen_taps $name]} {
      continue
    }
    dict set seen_taps $name 1
    set tap [$block findInst $name]
    set home [[$tap findITerm A] getNet]
    set home_place [$tap getLocation]
    put_tap $tap $home
    lassign [tap_slack $end $tap] best_slack home_feed
    set best $home
    foreach net [chain_nets $home] {
      if {[load_count $net] >= 8} {
        continue
      }
      put_tap $tap $net
      lassign [tap_slack $end $tap] slack feed
      if {$slack > $best_slack + 0.005 && $feed >= min($home_feed, $target)} {
        set best $net
        set best_slack $slack
      }
    }
    put_tap $tap $best
    if {$best eq $home} {
      $tap setLocation {*}$home_place
      continue
    }
    incr moved_taps
    lappend left_nets $home
    puts [format "eco: tap %s from %s to %s, %s %.3f ns on the estimate" $name [$home getName] [$best getName] \
      [get_full_name $end] $best_slack]
  }
}
puts "eco: $moved_taps tap buffers moved up their chains"

set sized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set failing [failing_paths $target]
  puts "eco: sizing pass $pass, [llength $failing] endpoints below $target ns"
  set changed 0
  foreach item $failing {
    lassign $item end outputs
    foreach pin $outputs {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $start_names $name] || [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|tie|antenna|fill)} $master]} {
        continue
      }
      set slack [get_property $end slack_max]
      if {$slack >= $target} {
        break
      }
      set feed [input_slack $cell]
      set best $master
      set best_slack $slack
      foreach bigger [next_sizes $master] {
        replace_cell $cell $bigger
        set now [get_property $end slack_max]
        if {$now > $best_slack + 0.001 && [input_slack $cell] >= min($feed, $target) && [get_property $pin slack_min] >= 0.02} {
          set best $bigger
          set best_slack $now
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        incr sized
        incr changed
        puts [format "eco: size %s %s to %s, %s from %.3f to %.3f ns" $name $master $best [get_full_name $end] $slack $best_slack]
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "eco: $sized patch cells sized up"
set worst 1e9
foreach item [failing_paths 1e9] {
  set worst [expr {min($worst, [get_property [lindex $item 0] slack_max])}]
}
puts [format "eco: after the rules, worst endpoint %.3f ns (slow), extraction and estimates of the changed nets" $worst]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $eco_build/reports/8_eco_size.rpt
set_thread_count $::env(ECO_THREADS)

# Cells that kept their size and place are held while the sized and moved ones are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every net of a sized or moved cell is routed again.
lassign [unroute_changed $before] changed rerouted
# A net that a tap left keeps no wire to the tap's old place.
foreach net $left_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed cells sized or moved, $rerouted nets routed again"
global_route -end_incremental
proc route {} {
  global eco_build
  detailed_route -output_drc $eco_build/reports/8_eco_size_drc.rpt -droute_end_iter 64 -verbose 1
}
if {$rerouted > 0} {
  route
}
antenna_rounds eco route 3
check_antennas -report_file $eco_build/reports/8_eco_size_antennas.rpt
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies
write_db $eco_build/8_eco_size.odb
