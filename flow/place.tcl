source flow/setup.tcl
open_stage build/csd/5_1_global.odb

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin, so that the chip sees one
# cell's load and drive at each port.
buffer_ports -inputs -outputs

# ELECTRICAL AND TIMING REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
# Only the worst paths are repaired here; the rest waits for the tree and the router's parasitics.
repair_timing -setup -repair_tns 0 -verbose
source flow/spares.tcl
spare_restore place

# DETAILED PLACEMENT
detailed_placement

# CHANGE-ORDER COPY SPARES
# The copy of the first statistic reads the statistic unit's write value (entry_value[31:8])
# and entry enables. In the 1.0 change order its long wires to u_select cost the statistic
# unit setup and slew, and its own path met setup only after post-route sizing. Its spares
# therefore stand beside the final drivers of those nets, which exist only after repair: a
# tap buffer on each net beside its driver, input connected and output open, so that the
# base closes with that load, and the copy's cells in one cluster at the middle of the taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set signals {}
for {set bit 8} {$bit < 32} {incr bit} {
  set register [$block findInst "u_stat.g_energy\\\[0\\\].word\\\[$bit\\\]\$_DFF_P_"]
  if {$register eq "NULL"} {
    error "spares: no entry register for entry_value\[$bit\]"
  }
  lappend signals entry_value\[$bit\] [spare_tree [[$register findITerm D] getNet]]
}
for {set entry 0} {$entry < 16} {incr entry} {
  set gate [$block findInst "u_stat.g_energy\\\[$entry\\\].u_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "spares: no clock gate for entry_write\[$entry\]"
  }
  lappend signals entry_write\[$entry\] [spare_tree [[$gate findITerm GATE] getNet]]
}

# Each signal is tapped on the net of its tree, with room for one more load, that settles
# first, counting 1 ps for each um from its driver to the cluster. Run 20 chose by distance
# alone, and its change order tapped the value two buffers down the tree (1.1 ns after the
# root), which left the copy path +0.035 ns. The cluster starts at the middle of the entry
# enables' drivers and moves to the middle of the chosen drivers.
proc driver_location {net} {
  return [[[$net getFirstOutput] getInst] getLocation]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
estimate_parasitics -placement
set sum_x 0
set sum_y 0
set count 0
dict for {signal nets} $signals {
  if {[string match entry_write* $signal]} {
    lassign [driver_location [lindex $nets 0]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]
for {set round 0} {$round < 3} {incr round} {
  set chosen {}
  set sum_x 0
  set sum_y 0
  dict for {signal nets} $signals {
    set best ""
    foreach net $nets {
      lassign [driver_location $net] x y
      set distance [expr {(abs($x - $center_x) + abs($y - $center_y)) / double($dbu)}]
      set score [list [expr {[spare_loads $net] >= 8}] [expr {[driver_arrival $net] + 0.001 * $distance}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best_score 0]
          || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
        set best $net
        set best_score $score
      }
    }
    dict set chosen $signal $best
    lassign [driver_location $best] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [dict size $chosen]}]
  set center_y [expr {$sum_y / [dict size $chosen]}]
}

set taps {}
dict for {signal net} $chosen {
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tap_master] u_select/spare_tap_[llength $taps]]
  [$tap findITerm A] connect $net
  $tap setLocation {*}[driver_location $net]
  $tap setPlacementStatus PLACED
  lappend taps $tap
}
# The cells start in their order, in rows of 40 um about the middle, so that the legalizer
# keeps the diodes spread among them.
set copy_set [spare_create u_select/spare_copy $spare_copy_mix]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [expr {20 * $dbu}]
set x [expr {$center_x - $half_width}]
set row 0
foreach inst $copy_set {
  if {$x + [[$inst getMaster] getWidth] > $center_x + $half_width} {
    set x [expr {$center_x - $half_width}]
    incr row
  }
  set offset [expr {($row % 2 ? -1 : 1) * (($row + 1) / 2) * $row_height}]
  $inst setLocation $x [expr {$center_y + $offset}]
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
spare_legalize [concat $taps $copy_set]

# Copy flops take the ungated clock and the nearest scan-enable net with room, and each joins
# the chain after the nearest clk flop whose output has room.
set enable_nets {}
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match *spare_copy* [$inst getName]]} {
    continue
  }
  if {[[[$inst findITerm CLK] getNet] getName] eq "clk"} {
    dict set enable_nets [[[$inst findITerm SCE] getNet] getName] [[$inst findITerm SCE] getNet]
    lappend chain_flops $inst
  }
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  foreach item $candidates {
    lassign $item location object
    lassign $location cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $object
      set best_distance $distance
    }
  }
  return $best
}
set copy_flops 0
foreach inst $copy_set {
  if {![spare_is_flop $inst]} {
    continue
  }
  [$inst findITerm CLK] connect [$block findNet clk]
  set candidates {}
  foreach net [dict values $enable_nets] {
    if {[spare_loads $net] < 8} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend candidates [list [[$iterm getInst] getLocation] $net]
          break
        }
      }
    }
  }
  [$inst findITerm SCE] connect [nearest $inst $candidates]
  set candidates {}
  foreach flop $chain_flops {
    set next ""
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next ne "" && [spare_loads [[$flop findITerm Q] getNet]] < 8} {
      lappend candidates [list [$flop getLocation] [list $flop $next]]
    }
  }
  lassign [nearest $inst $candidates] before next
  [$inst findITerm SCD] connect [[$before findITerm Q] getNet]
  set output [odb::dbNet_create $block [$inst getName]_scan]
  [$inst findITerm Q] connect $output
  $next disconnect
  $next connect $output
  lappend chain_flops $inst
  incr copy_flops
}

foreach inst [concat $taps $copy_set] {
  $inst setPlacementStatus FIRM
}
set farthest 0.0
foreach tap $taps {
  lassign [$tap getLocation] x y
  lassign [driver_location [[$tap findITerm A] getNet]] driver_x driver_y
  set farthest [expr {max($farthest, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
}
puts [format "spares: %d taps, farthest %.1f um from its driver, copy set of %d cells and %d flops at (%.0f, %.0f)" \
  [llength $taps] $farthest [llength $copy_set] $copy_flops [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]

optimize_mirroring
check_placement -verbose

# CHECKS
check_supplies
estimate_parasitics -placement
if {![check_setup -verbose]} {
  error "place: check_setup found unconstrained or unclocked logic"
}

# REPORTS
file mkdir build/csd/reports
set report build/csd/reports/5_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report

# SRAM read paths, from each port's DOUT pins to its capture registers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set outputs [get_pins -quiet [$inst getName]/${port}_DOUT*]
    if {[llength $outputs] == 0} {
      continue
    }
    set path [find_timing_paths -through $outputs -path_delay max -corner slow]
    if {$path eq ""} {
      puts "place: read [$inst getName]/${port}_DOUT has no timed path"
      continue
    }
    puts [format "place: read %s/%s_DOUT slack %.3f ns" [$inst getName] $port [get_property $path slack]]
    report_checks -through $outputs -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $report
  }
}

# Accept decision, every path that ends on a register of u_select
set select_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_select/*/D [get_full_name $pin]]} {
    lappend select_ends $pin
  }
}
set path [find_timing_paths -to $select_ends -path_delay max -corner slow]
puts [format "place: u_select slack %.3f ns" [get_property $path slack]]
report_checks -to $select_ends -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report

# Figures
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "place: %d cells, %.0f um2" $cells $cell_area]
puts [format "place: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_design_area

write_db build/csd/5_place.odb
write_def build/csd/5_place.def
