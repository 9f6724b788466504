# Slack and wire figures of one database under one kind of parasitics, for the
# correlation of the flow's estimates with extraction.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(CHECK_DB)
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
}
set source $::env(PARASITICS)
switch $source {
  placement {estimate_parasitics -placement}
  global {estimate_parasitics -global_routing}
  spef {read_spef -corner slow $::env(SPEF)}
  default {error "rc: unknown parasitics $source"}
}
set out [open $::env(OUT) w]

# ENDPOINTS
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $out "endpoint\t[get_full_name [get_property $end endpoint]]\t[format %.4f [get_property $end slack]]"
}

close $out
puts "rc: [llength [split [string trim [read [open $::env(OUT)]]] \n]] endpoints written to $::env(OUT)"
