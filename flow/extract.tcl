source flow/setup.tcl
set ::clock_tree_built 1
open_stage build/csd/8_route.odb

# Extraction drops the router's patches from the session, so this stage writes only the SPEF.
# Sign-off extracts the slow corner with its maximum RC and the fast corner with its minimum,
# about 11% from nominal, and the ECO sees the same.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.11 fast 0.89} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef build/csd/8_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner build/csd/8_route_$corner.spef
}
puts [format "extract: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
