source flow/setup.tcl
set ::clock_tree_built 1
open_stage build/csd/6_cts.odb
source flow/spares.tcl
source flow/diodes.tcl
pin_diodes_insert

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

proc report_step {label} {
  puts [format "grt: %s, setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# TIMING REPAIR
# Each repair moves cells, so the touched nets are routed again incrementally.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
pin_diodes_follow grt
spare_restore grt
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Setup keeps the tree stage's margin, so that the estimate's scatter on single paths does
# not reach the extraction (run 18 repaired to -0.010 ns here and extracted -0.308 ns).
# Removing the rebuffer chains undoes part of the repair (22 buffers took a trial from -0.033
# to -0.161 ns), so a pass of sizing follows it, as at the tree.
estimate_parasitics -global_routing
report_step "before repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
remove_rebuffer_chains
estimate_parasitics -global_routing
report_step "after chain removal"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20 -skip_buffering
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
report_step "after hold repair"
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
pin_diodes_follow grt
spare_restore grt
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
