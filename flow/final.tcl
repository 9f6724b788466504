source flow/setup.tcl
set ::clock_tree_built 1

# Both revisions end here from their last ECO stage.
set dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/csd"}]
set stage [expr {[info exists ::env(FINAL_IN)] ? $::env(FINAL_IN) : "8_eco"}]
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
open_stage $dir/$stage.odb

# NET NAMES
# A net may not share its name with an instance in a Verilog netlist. Run 14's tree named its
# split nets like their buffers, which the clock tree stage no longer does.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# ECO cells are named after their round (8_eco_skew_1), and a Verilog name cannot begin
# with a digit, so such names get a prefix.
set prefixed 0
foreach inst [$block getInsts] {
  if {[regexp {^[0-9]} [$inst getName]]} {
    $inst rename eco_[$inst getName]
    incr prefixed
  }
}
foreach net [$block getNets] {
  if {[regexp {^[0-9]} [$net getName]]} {
    $net rename eco_[$net getName]
    incr prefixed
  }
}
puts "final: $prefixed names prefixed"

# DATABASE AND NETLISTS
# They are written before extraction, which drops the router's patches.
global_connect
write_db $dir/9_final.odb
write_def $dir/9_final.def
write_verilog $dir/9_final.v
write_verilog -include_pwr_gnd $dir/9_final_pg.v

# EXTRACTION
# The nominal extraction serves the clock check. Timing is reported at sign-off's corners,
# which scale the nominal capacitance by 1.12 (slow) and 0.88 (fast).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/9_final.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $dir/9_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $dir/9_final_$corner.spef
}

# CHECKS AND REPORTS
# The registers of u_select first, which hold the change order, then the whole block.
set select_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_select/*/D [get_full_name $pin]]} {
    lappend select_ends $pin
  }
}
set report $dir/reports/9_final_select.rpt
file mkdir $dir/reports
report_checks -to $select_ends -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report
report_checks -to $select_ends -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
puts [format "final: %d u_select endpoints, setup slack %.3f ns (slow), hold slack %.3f ns (fast)" [llength $select_ends] \
  [get_property [find_timing_paths -to $select_ends -path_delay max -corner slow] slack] \
  [get_property [find_timing_paths -to $select_ends -path_delay min -corner fast] slack]]
report_stage final $dir/reports/9_final_timing.rpt
