source flow/setup.tcl
set ::clock_tree_built 1
open_stage build/csd/8_drc.odb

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
write_db build/csd/9_final.odb
write_def build/csd/9_final.def
write_verilog build/csd/9_final.v
write_verilog -include_pwr_gnd build/csd/9_final_pg.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/csd/9_final.spef
read_spef build/csd/9_final.spef

# CHECKS AND REPORTS
report_stage final build/csd/reports/9_final_timing.rpt
