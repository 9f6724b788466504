source flow/setup.tcl
read_db build/csd/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Standard cells and macros fill the core to the target utilization, 1.6 times as wide as high.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was fixed at RTL freeze, where 53% of the frozen RTL's area gave this core. A
# later RTL change keeps it, so the block's abstract stays the one that integration has.
set core_width 2337.12
set core_height 1459.08
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Pins and the outer tracks use the 10 um margin.
set margin_x 10.08
set margin_y 11.34
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# TRACKS
# The platform's own tracks miss the cell grid and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Each macro is found by its master and its wrapper instance. Every pin edge faces the logic.
proc find_macro {master_name wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $wrapper.* [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no $master_name under $wrapper"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst orient x y} {
  global core_x core_y site_width row_height
  set x [expr {$core_x + $site_width * floor($x / $site_width + 1e-6)}]
  set y [expr {$core_y + $row_height * floor($y / $row_height + 1e-6)}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set channel 40.0
set residual_f1_a [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist u_res_f0_a]
set residual_f1_b [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist u_res_f0_b]
set residual_f2_a [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist u_res_f1_a]
set residual_f2_b [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist u_res_f1_b]
set correlation_a [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_corr_a]
set correlation_b [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist u_corr_b]
set thresholds [find_macro RM_IHPSG13_1P_512x16_c2_bm_bist u_thr]
lassign [macro_size $residual_f1_a] residual_length residual_depth
lassign [macro_size $correlation_a] correlation_length correlation_depth
lassign [macro_size $thresholds] threshold_length threshold_depth

# North corners: the B macros of both fields, pins south.
set north_y [expr {$core_height - $residual_depth}]
put_macro $residual_f1_b R0 0 $north_y
put_macro $residual_f2_b MY [expr {$core_width - $residual_length}] $north_y

# South edge, pins north: thresholds clear of the west macro's column, then both correlation macros.
# Channels are rounded up to whole sites.
set threshold_x [expr {$site_width * ceil(($residual_depth + 50.0) / $site_width)}]
set correlation_a_x [expr {$site_width * ceil(($threshold_x + $threshold_length + $channel) / $site_width)}]
set correlation_b_x [expr {$site_width * ceil(($correlation_a_x + $correlation_length + $channel) / $site_width)}]
put_macro $thresholds MX $threshold_x 0
put_macro $correlation_a MX $correlation_a_x 0
put_macro $correlation_b MX $correlation_b_x 0

# West and east edges: the A macros stand upright, centered between the south row and the north macros.
set side_y [expr {($threshold_depth + $north_y - $residual_length) / 2.0}]
put_macro $residual_f1_a R90 0 $side_y
put_macro $residual_f2_a R270 [expr {$core_width - $residual_depth}] $side_y

if {$correlation_b_x + $correlation_length > $core_width - $channel} {
  error "floorplan: the south macro row needs [expr {$correlation_b_x + $correlation_length + $channel}] um of a $core_width um core"
}
if {$side_y - $threshold_depth < $channel || $north_y - $side_y - $residual_length < $channel} {
  error "floorplan: a side macro leaves less than $channel um to its neighbors"
}

# HALOS
# Rows stop 10 um short of every macro. The global placer does not see this, so the
# legalizer moves its cells out.
cut_rows -halo_width_x 10 -halo_width_y 10

# PINS
source flow/pins.tcl

proc place_edge {names layer edge low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set slots 0
  foreach name $names {
    incr slots [expr {$name eq "" ? 4 : 1}]
  }
  set track [expr {$edge eq "north" ? 0.48 : 0.42}]
  set pitch [expr {$track * floor(($high - $low) / $slots / $track)}]
  if {$pitch < 2 * $track} {
    error "floorplan: $slots pin slots do not fit the $edge window"
  }
  set position [expr {$track * round($low / $track)}]
  foreach name $names {
    if {$name eq ""} {
      set position [expr {$position + 4 * $pitch}]
      continue
    }
    if {$edge eq "north"} {
      set location [list $position [expr {[$die yMax] / double($dbu) - 0.5}]]
      set size {0.2 1.0}
    } else {
      set location [list 0.5 $position]
      set size {1.0 0.2}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
}

set north_low [expr {$core_x + $residual_length + 20.0}]
set north_high [expr {$core_x + $core_width - $residual_length - 20.0}]
place_edge $north_pins Metal4 north $north_low $north_high
set west_low [expr {$core_y + 10.0}]
set west_high [expr {$core_y + $side_y - 20.0}]
place_edge $west_pins Metal3 west $west_low $west_high

# MACRO TIE CELLS
# The scan stage shared the tie cells out in name order, so one tie could hold pins of two
# macros hundreds of microns apart (0.95 ns of slew on a BIST pin in run 14). Each macro's
# tied pins now get tie cells of their own, in order along its pin edge. A tie holds at most
# 4 pins, because every macro input also gets a diode and the net keeps to the fanout of 8.
proc tie_macro_pins {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set tie_master [[$driver getInst] getMaster]
      if {[$tie_master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend tied [$tie_master getName] [list $x $y $iterm [[$driver getMTerm] getName]]
    }
    dict for {master_name pins} $tied {
      set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
      set master [[ord::get_db] findMaster $master_name]
      for {set first 0} {$first < [llength $pins]} {incr first 4} {
        set name macro_${master_name}_$count
        set cell [odb::dbInst_create $block $master $name]
        set group_net [odb::dbNet_create $block ${name}_net]
        foreach pin [lrange $pins $first [expr {$first + 3}]] {
          lassign $pin x y iterm output
          $iterm disconnect
          $iterm connect $group_net
        }
        [$cell findITerm $output] connect $group_net
        incr count
      }
    }
  }

  # Ties left with no load go.
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "floorplan: $count tie cells for macro pins, $removed emptied ties removed"
}
tie_macro_pins

# SELECTION REGION
# u_select gets a fence of its own at 40% cell density, so that the change order's
# cells fit beside it. It sits at the middle, between the correlation unit and the lanes.
set select_area 0.0
set select_insts {}
foreach inst [$block getInsts] {
  if {[string match u_select/* [$inst getName]]} {
    lappend select_insts $inst
    set master [$inst getMaster]
    set select_area [expr {$select_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set region_side [expr {max(100.0, sqrt($select_area / 0.40))}]
set region_x [expr {$core_x + ($core_width - $region_side) / 2.0}]
set region_y [expr {$core_y + 0.45 * $core_height - $region_side / 2.0}]
set region [odb::dbRegion_create $block select_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($region_x * $dbu)}] [expr {round($region_y * $dbu)}] \
  [expr {round(($region_x + $region_side) * $dbu)}] [expr {round(($region_y + $region_side) * $dbu)}]
set group [odb::dbGroup_create $region select_group]
foreach inst $select_insts {
  $group addInst $inst
}

# Tie cells that hold only u_select pins are placed inside its fence.
set select_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set inside 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && ![string match u_select/* [[$load getInst] getName]]} {
        set inside 0
      }
    }
  }
  if {$inside} {
    $group addInst $inst
    incr select_ties
  }
}
puts [format "floorplan: u_select %d cells and %d tie cells, %.0f um2 in a %.0f um square" [llength $select_insts] $select_ties $select_area $region_side]

write_db build/csd/3_floorplan.odb
