source flow/setup.tcl
set ::clock_tree_built 1
open_stage build/csd/8_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner build/csd/8_route_$corner.spef
}

# TIMING ECO
# The last misses are repaired on the routed database with its extracted parasitics.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_buffering -max_passes 10
repair_timing -hold -hold_margin 0.05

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

# Every net of a new, resized or moved cell loses its wires and is routed again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc build/csd/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break the antenna rule again (12 nets in run 14, which had no such round).
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  detailed_route -output_drc build/csd/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file build/csd/reports/8_eco_antennas.rpt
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
write_db build/csd/8_eco.odb
