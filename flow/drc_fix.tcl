source flow/setup.tcl
set ::clock_tree_built 1
open_stage build/csd/8_eco.odb
set block [ord::get_db_block]

# DRC MARKERS
# The sign-off DRC finds markers that the router does not check. Each net here is routed
# again from its pins. The router left _071369_ with a 5 nm jog between a Via1 landing and a
# Metal2 wire at (840.96, 305.51), a Metal2 notch of 0.2099 um (M2.b, at least 0.21), in runs
# 15 and 16. The technology LEF has no notch rule for Metal2, so the router sees none.
set nets {_071369_}

remove_fillers
global_route -start_incremental
# The list belongs to one netlist. A net that another synthesis does not have is reported and
# left out, and that run's sign-off DRC is what shows whether its own router left a notch.
set routed 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "drc: no net $name in this netlist, left out"
    continue
  }
  incr routed
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc build/csd/reports/8_drc_drc.rpt -droute_end_iter 64 -verbose 1
antenna_rounds drc {detailed_route -output_drc build/csd/reports/8_drc_drc.rpt -droute_end_iter 64 -verbose 1} 3
if {![design_is_routed]} {
  error "drc: unrouted nets remain"
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies
puts "drc: $routed nets routed again"
write_db build/csd/8_drc.odb
