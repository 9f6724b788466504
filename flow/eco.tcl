source flow/setup.tcl
set ::clock_tree_built 1
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
open_stage build/csd/$stage_in.odb
foreach corner {slow fast} {
  read_spef -corner $corner build/csd/${stage_in}_$corner.spef
}

# TIMING ECO
# The last misses are repaired on the routed database with its extracted parasitics. Nets
# that a round routes again have no parasitics until the next extraction, so a second round
# runs on the extraction of the first and finds what the first one's new wires broke.
set block [ord::get_db_block]
set slew_misses [sta::max_slew_violation_count]
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
set antenna_nets [check_antennas]
puts [format "eco: %s starts at setup WNS %.3f ns, hold WNS %.3f ns, %d slew misses, %d antenna nets" \
  $stage_in $setup_slack $hold_slack $slew_misses $antenna_nets]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $slew_misses == 0 && $antenna_nets == 0} {
  puts "eco: nothing to repair, $stage_in written as $stage_out"
  write_db build/csd/$stage_out.odb
  exit
}
remove_fillers
set before [placement_snapshot]
global_route -start_incremental

# USEFUL SKEW
# Where a failing path's capture clock arrives more than 0.15 ns before its launch clock, the
# capture register's leaf gets one buffer ahead of its sinks, provided that every path
# launched from that leaf keeps 0.25 ns in hand. In run 15 the data-gated registers of u_corr
# were clocked up to 0.6 ns before the free registers that feed them.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}
set skew_master [[ord::get_db] findMaster sg13g2_buf_2]

# Path ends do not outlive the next timing query, so their pins are read out first.
set ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
}
set candidates {}
foreach end $ends {
  lassign $end start finish
  set launch [clock_pin [get_cells -of_objects $start]]
  set capture_cell [get_cells -of_objects $finish]
  set capture_pin [clock_pin $capture_cell]
  if {$launch eq "" || $capture_pin eq ""} {
    continue
  }
  set early [expr {[clock_arrival $launch] - [clock_arrival $capture_pin]}]
  if {$early >= 0.15} {
    lappend candidates [list [sta::sta_to_db_inst $capture_cell] $early]
  }
}

set leaves {}
foreach candidate $candidates {
  lassign $candidate capture early
  set leaf [[$capture findITerm CLK] getNet]
  if {[dict exists $leaves [$leaf getName]]} {
    continue
  }
  set sinks [get_pins -quiet -of_objects [get_nets -quiet [$leaf getName]]]
  if {[llength $sinks] == 0} {
    continue
  }
  set registers {}
  foreach pin $sinks {
    if {[get_property $pin direction] eq "input"} {
      lappend registers [get_cells -of_objects $pin]
    }
  }
  set outgoing [find_timing_paths -from $registers -path_delay max -corner slow -group_path_count 1]
  if {[llength $outgoing] > 0 && [get_property [lindex $outgoing 0] slack] < 0.25} {
    continue
  }
  dict set leaves [$leaf getName] [list $leaf $capture $early]
}

set skewed {}
dict for {name item} $leaves {
  lassign $item leaf capture early
  set buffer_name skew_[dict size $skewed]
  set buffer [odb::dbInst_create $block $skew_master $buffer_name]
  set branch [odb::dbNet_create $block ${buffer_name}_net]
  $branch setSigType CLOCK
  set moved {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$capture getLocation]
  $buffer setPlacementStatus PLACED
  dict set skewed $name $early
}
puts "eco: [dict size $skewed] capture leaves delayed by one buffer"

# Hold buffers in front of the SRAM inputs broke their slew limit in run 14 (1.276 ns against
# 0.595 at slow), so slew is repaired again after hold. Its margin covers the typical corner,
# whose SRAM limit is 20% lower and which the flow does not load.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_passes 10
repair_timing -hold -hold_margin 0.05
repair_design -slew_margin 20 -cap_margin 10

# Cells that kept their size are held while the new and resized ones are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every net of a new, resized or moved cell is routed again.
lassign [unroute_changed $before] changed rerouted
puts "eco: $changed cells new, resized or moved, $rerouted nets routed again"
global_route -end_incremental
proc route {} {
  global stage_out
  detailed_route -output_drc build/csd/reports/${stage_out}_drc.rpt -droute_end_iter 64 -verbose 1
}
route

# Rerouted nets can break the antenna rule again (12 nets in run 14, which had no such round).
antenna_rounds eco route 3
check_antennas -report_file build/csd/reports/${stage_out}_antennas.rpt
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies
estimate_parasitics -global_routing
puts [format "eco: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow), global-route parasitics on the new nets" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
write_db build/csd/$stage_out.odb
