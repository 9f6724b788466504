source flow/setup.tcl
set ::clock_tree_built 1
set stage $::env(EXTRACT_DB)
# The base revision's build folder unless the change order names its own.
set dir [expr {[info exists ::env(EXTRACT_DIR)] ? $::env(EXTRACT_DIR) : "build/csd"}]
open_stage $dir/$stage.odb

# SPEF names a wire's nodes net:N and a pin inst:pin, so a net that shares its name with an
# instance (the change order's tap buffers drive such nets) loses its parasitics on reading.
# The session renames them as the change order's sizing stage does, which reads this SPEF.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Extraction drops the router's patches from the session, so this stage writes only the SPEF.
# Sign-off's corners scale the nominal extraction's capacitance by 1.12 (slow) and 0.88
# (fast) and keep its resistance, and the ECO sees the same.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $dir/${stage}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $dir/${stage}_$corner.spef
}
puts [format "extract: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
