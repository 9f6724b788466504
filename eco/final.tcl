source flow/setup.tcl
set_thread_count $::env(ECO_THREADS)
set eco_build $::env(ECO_BUILD)
set ::clock_tree_built 1
open_stage $eco_build/8_eco_size.odb

# NET NAMES
# A net may not share its name with an instance in a Verilog netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# DATABASE AND NETLISTS
# They are written before extraction, which drops the router's patches.
global_connect
write_db $eco_build/9_final.odb
write_def $eco_build/9_final.def
write_verilog $eco_build/9_final.v
write_verilog -include_pwr_gnd $eco_build/9_final_pg.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/9_final.spef
read_spef $eco_build/9_final.spef

# CHECKS AND REPORTS
# The registers of the change, then the whole block.
set patch_ends {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^u_select/(floor_|threshold\[).*/D$} [get_full_name $pin]]} {
    lappend patch_ends $pin
  }
}
set report $eco_build/reports/9_final_patch.rpt
report_checks -to $patch_ends -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report
report_checks -to $patch_ends -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
puts [format "final: %d patch endpoints, setup slack %.3f ns (slow), hold slack %.3f ns (fast)" [llength $patch_ends] \
  [get_property [find_timing_paths -to $patch_ends -path_delay max -corner slow] slack] \
  [get_property [find_timing_paths -to $patch_ends -path_delay min -corner fast] slack]]
report_stage final $eco_build/reports/9_final_timing.rpt
