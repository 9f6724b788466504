source flow/setup.tcl
open_stage build/csd/4_pdn.odb

source flow/capture.tcl

# GLOBAL PLACEMENT
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
foreach iterm $capture_pins {
  set capture [capture_register $iterm 6]
  set flop [lindex $capture 0]
  $flop setPlacementStatus PLACED
  foreach gate [lrange $capture 1 end] {
    $gate setLocation {*}[$flop getLocation]
  }
}

source flow/scan_chains.tcl

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS
check_supplies
estimate_parasitics -placement
if {![check_setup -verbose]} {
  error "global: check_setup found unconstrained or unclocked logic"
}
puts [format "global: setup WNS %.3f ns, TNS %.3f ns (slow)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]

write_db build/csd/5_1_global.odb
