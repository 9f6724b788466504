source flow/setup.tcl
set ::clock_tree_built 1
open_stage build/csd/7_grt.odb

# DETAILED ROUTE
set drc_report build/csd/reports/8_route_drc.rpt
proc route {} {
  global drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
}
route

# ANTENNAS
antenna_rounds route route 3
check_antennas -report_file build/csd/reports/8_antennas.rpt

if {![design_is_routed]} {
  error "route: unrouted nets remain"
}

# FILL
# Filler cells only. The decap cells of the platform's list are left out.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies

report_design_area
write_db build/csd/8_route.odb
