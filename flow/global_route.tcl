source flow/setup.tcl
set ::clock_tree_built 1
open_stage build/csd/6_cts.odb

# ROUTING RESOURCES
# Metal2 carries most pin access and crowds first, so it keeps the largest reserve.
# Metal5 is also the SRAM strap layer over the upright macros.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
set congestion build/csd/reports/7_congestion.rpt
pin_access
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
puts [format "grt: after routing, setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# TIMING REPAIR
# Each repair moves cells, so the touched nets are routed again incrementally.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 20
remove_rebuffer_chains
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file build/csd/reports/7_antennas.rpt

# CHECKS AND REPORTS
estimate_parasitics -global_routing
report_stage grt build/csd/reports/7_grt_timing.rpt

write_guides build/csd/7_grt.guide
write_db build/csd/7_grt.odb
