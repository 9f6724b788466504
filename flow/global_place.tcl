source flow/setup.tcl
open_stage build/csd/4_pdn.odb

source flow/capture.tcl
source flow/spares.tcl

# SPARE CLUSTERS
# The change order's compare and threshold set goes to the middle of the u_select region.
# General clusters stand on a hexagonal lattice that puts every point of the core within
# 150 um of a lattice point, each moved to the nearest free place clear of the macros and
# the channel mouths, or dropped where none is within reach. Both are fixed before global
# placement, so the placer packs the logic around them.
set spare_taken [spare_taken_intervals]
set keepouts [spare_keepouts]
set region_box [spare_region_box]
set select_group [spare_select_group]
lassign $region_box region_x0 region_y0 region_x1 region_y1

set select_set [spare_create u_select/spare_select $spare_select_mix]
set point [spare_fit $select_set [expr {($region_x0 + $region_x1) / 2}] [expr {($region_y0 + $region_y1) / 2}] 40 $keepouts $region_box]
if {$point eq ""} {
  error "spares: the compare set does not fit in the u_select region"
}
foreach inst $select_set {
  $select_group addInst $inst
}

set radius [expr {150 * $dbu}]
set pitch_x [expr {round(sqrt(3.0) * $radius)}]
set pitch_y [expr {round(1.5 * $radius)}]
set columns [expr {[$core dx] / $pitch_x + 2}]
set lattice_rows [expr {[$core dy] / $pitch_y + 2}]
set start_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set start_y [expr {[$core yMin] + ([$core dy] - ($lattice_rows - 1) * $pitch_y) / 2}]
set region_keepout [list [expr {$region_x0 - 5 * $dbu}] [expr {$region_y0 - 5 * $dbu}] [expr {$region_x1 + 5 * $dbu}] [expr {$region_y1 + 5 * $dbu}]]

# A cluster inside the u_select region stays inside it and joins its group. Others keep out
# of it.
proc general_cluster {prefix x y} {
  global region_x0 region_y0 region_x1 region_y1 region_box region_keepout keepouts select_group spare_general_mix
  set in_region [expr {$x > $region_x0 && $x < $region_x1 && $y > $region_y0 && $y < $region_y1}]
  if {$in_region} {
    set prefix u_select/$prefix
    set insts [spare_create $prefix $spare_general_mix]
    set point [spare_fit $insts $x $y 20 $keepouts $region_box]
  } else {
    set insts [spare_create $prefix $spare_general_mix]
    set point [spare_fit $insts $x $y 20 [concat $keepouts [list $region_keepout]] ""]
  }
  if {$point eq ""} {
    spare_destroy $prefix $insts
    return ""
  }
  if {$in_region} {
    foreach inst $insts {
      $select_group addInst $inst
    }
  }
  return [list $prefix {*}$point $insts]
}
set general_clusters {}
set dropped 0
for {set row 0} {$row < $lattice_rows} {incr row} {
  for {set column -1} {$column < $columns} {incr column} {
    set x [expr {$start_x + $column * $pitch_x + ($row % 2) * $pitch_x / 2}]
    set y [expr {$start_y + $row * $pitch_y}]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set cluster [general_cluster [format spare_%02d [llength $general_clusters]] $x $y]
    if {$cluster eq ""} {
      incr dropped
      continue
    }
    lappend general_clusters $cluster
  }
}

# Rows near macros and channel mouths can lie beyond 150 um of every lattice cluster once
# the clusters have moved clear of them. Row points are taken on a 20 um grid, and the first
# one left uncovered gets a cluster at the middle of the uncovered points around it, until
# none is left.
set step [expr {20 * $dbu}]
set limit [expr {double($radius) * $radius}]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend samples [list $x $y]
  }
}
proc uncovered {samples clusters limit} {
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach cluster $clusters {
      set dx [expr {$x - [lindex $cluster 1]}]
      set dy [expr {$y - [lindex $cluster 2]}]
      if {double($dx) * $dx + double($dy) * $dy <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}
set added 0
set unreached 0
set left [uncovered $samples $general_clusters $limit]
while {[llength $left] > 0} {
  lassign [lindex $left 0] first_x first_y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sample $left {
    lassign $sample x y
    if {double($x - $first_x) * ($x - $first_x) + double($y - $first_y) * ($y - $first_y) <= $limit} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set cluster [general_cluster [format spare_%02d [llength $general_clusters]] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {$cluster ne ""} {
    lappend general_clusters $cluster
    incr added
    set left [uncovered $left $general_clusters $limit]
  }
  if {[llength $left] > 0 && [lindex $left 0] eq [list $first_x $first_y]} {
    incr unreached
    set left [lrange $left 1 end]
  }
}
puts "spares: [llength $general_clusters] general clusters, $added of them for row points beyond the lattice's reach, $unreached row points left beyond 150 um, $dropped lattice points without room"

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

# SPARE NAMES AND CLOCKS
# A general cluster takes the name of the unit whose registers surround it. Spare flops
# join the ungated clock of their domain (hclk for the register unit, clk elsewhere) and the
# scan enable, and the chains below take them by location within their domain.
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_flops {}
set named {}
foreach cluster $general_clusters {
  lassign $cluster prefix x y insts
  if {[string match u_select/* $prefix]} {
    set unit u_select
    set name $prefix
  } else {
    set unit [spare_unit_at $x $y]
    set name [expr {$unit eq "u_select" ? "u_select/" : "$unit."}]$prefix
    foreach inst $insts {
      spare_rename $inst $name[string range [$inst getName] [string length $prefix] end]
    }
    foreach net [$block getNets] {
      if {[string match ${prefix}_tie* [$net getName]]} {
        $net rename $name[string range [$net getName] [string length $prefix] end]
      }
    }
  }
  dict incr named $unit
  foreach inst $insts {
    if {[spare_is_flop $inst]} {
      lappend spare_flops [list $inst [expr {$unit eq "u_regs" ? "hclk" : "clk"}]]
    }
  }
}
foreach inst $select_set {
  if {[spare_is_flop $inst]} {
    lappend spare_flops [list $inst clk]
  }
}
foreach item $spare_flops {
  lassign $item inst clock
  [$inst findITerm CLK] connect [$block findNet $clock]
  [$inst findITerm SCE] connect $scan_enable
}
puts "spares: general clusters by unit: $named, [llength $spare_flops] spare flops"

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
