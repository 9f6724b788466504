source flow/setup.tcl
open_stage build/csd/5_1_global.odb

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin, so that the chip sees one
# cell's load and drive at each port.
buffer_ports -inputs -outputs

# ELECTRICAL AND TIMING REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
# Only the worst paths are repaired here; the rest waits for the tree and the router's parasitics.
repair_timing -setup -repair_tns 0 -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_supplies
estimate_parasitics -placement
if {![check_setup -verbose]} {
  error "place: check_setup found unconstrained or unclocked logic"
}

# REPORTS
file mkdir build/csd/reports
set report build/csd/reports/5_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report

# SRAM read paths, from each port's DOUT pins to its capture registers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set outputs [get_pins -quiet [$inst getName]/${port}_DOUT*]
    if {[llength $outputs] == 0} {
      continue
    }
    set path [find_timing_paths -through $outputs -path_delay max -corner slow]
    if {$path eq ""} {
      puts "place: read [$inst getName]/${port}_DOUT has no timed path"
      continue
    }
    puts [format "place: read %s/%s_DOUT slack %.3f ns" [$inst getName] $port [get_property $path slack]]
    report_checks -through $outputs -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $report
  }
}

# Accept decision, every path that ends on a register of u_select
set select_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_select/*/D [get_full_name $pin]]} {
    lappend select_ends $pin
  }
}
set path [find_timing_paths -to $select_ends -path_delay max -corner slow]
puts [format "place: u_select slack %.3f ns" [get_property $path slack]]
report_checks -to $select_ends -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report

# Figures
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "place: %d cells, %.0f um2" $cells $cell_area]
puts [format "place: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_design_area

write_db build/csd/5_place.odb
write_def build/csd/5_place.def
