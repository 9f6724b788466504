source flow/setup.tcl
source flow/pins.tcl

set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/csd/5_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/csd/3_floorplan.odb"}]
set target [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) : 53}]
read_db $placed_file
read_constraints constraints/csd_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: $name ok $detail"
  } else {
    incr failed
    puts "check: $name FAILED $detail"
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_file
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$core dx]) / [$core dy]}]
check utilization [expr {abs($utilization - $target) <= 1.5}] [format "(%.1f%% against %s%%)" $utilization $target]
check aspect [expr {abs($aspect - 1.6) <= 0.05}] [format "(%.2f:1)" $aspect]

# MACROS
# wrapper, master, orientation, pin edge
set plan {
  u_res_f0_a RM_IHPSG13_2P_512x32_c2_bm_bist R90 east
  u_res_f0_b RM_IHPSG13_2P_512x32_c2_bm_bist R0 south
  u_res_f1_a RM_IHPSG13_2P_512x32_c2_bm_bist R270 west
  u_res_f1_b RM_IHPSG13_2P_512x32_c2_bm_bist MY south
  u_corr_a RM_IHPSG13_2P_256x32_c2_bm_bist MX north
  u_corr_b RM_IHPSG13_2P_256x32_c2_bm_bist MX north
  u_thr RM_IHPSG13_1P_512x16_c2_bm_bist MX north
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 7}] "([llength $macros])"

set box {}
foreach {wrapper master orient edge} $plan {
  set found NULL
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $wrapper.* [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq "NULL"} {
    check $wrapper 0 "(no $master)"
    continue
  }
  set bbox [$found getBBox]
  dict set box $wrapper $bbox
  check $wrapper.orientation [expr {[$found getOrient] eq $orient}] "([$found getOrient], planned $orient)"
  check $wrapper.fixed [expr {[$found getPlacementStatus] in {FIRM LOCKED COVER}}] "([$found getPlacementStatus])"
  set inside [expr {[$bbox xMin] >= [$core xMin] && [$bbox yMin] >= [$core yMin] && [$bbox xMax] <= [$core xMax] && [$bbox yMax] <= [$core yMax]}]
  set grid [expr {[$bbox xMin] % 5 == 0 && [$bbox yMin] % 5 == 0}]
  check $wrapper.legal [expr {$inside && $grid}] "(([um [$bbox xMin]], [um [$bbox yMin]]) inside the core, on the 5 nm grid)"

  # the DOUT pins must lie on the planned edge
  set pin_edge ""
  foreach iterm [$found getITerms] {
    if {[string match *_DOUT* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      if {[$pin yMin] == [$bbox yMin]} {
        set pin_edge south
      } elseif {[$pin yMax] == [$bbox yMax]} {
        set pin_edge north
      } elseif {[$pin xMin] == [$bbox xMin]} {
        set pin_edge west
      } else {
        set pin_edge east
      }
      break
    }
  }
  check $wrapper.pins [expr {$pin_edge eq $edge}] "(facing $pin_edge)"
}

if {[dict size $box] == 7} {
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
  }
  set f1_a [dict get $box u_res_f0_a]
  set f1_b [dict get $box u_res_f0_b]
  set f2_a [dict get $box u_res_f1_a]
  set f2_b [dict get $box u_res_f1_b]
  set thr [dict get $box u_thr]
  set corr_a [dict get $box u_corr_a]
  set corr_b [dict get $box u_corr_b]
  set corner_ok [expr {[near [$f1_b xMin] [$core xMin] $site] && [near [$f1_b yMax] [$core yMax] $row]
    && [near [$f2_b xMax] [$core xMax] $site] && [near [$f2_b yMax] [$core yMax] $row]}]
  check north_corners $corner_ok "(field B macros in the north-west and north-east corners)"
  set sides_ok [expr {[near [$f1_a xMin] [$core xMin] $site] && [near [$f2_a xMax] [$core xMax] $site] && [$f1_a yMin] == [$f2_a yMin]
    && [near [expr {[$f1_a yMin] - [$thr yMax]}] [expr {[$f1_b yMin] - [$f1_a yMax]}] [expr {2 * $row}]]}]
  check side_macros $sides_ok "(field A macros on the west and east edges, centred between the south row and the north macros)"
  set south_ok [expr {[near [$thr yMin] [$core yMin] $row] && [near [$corr_a yMin] [$core yMin] $row] && [near [$corr_b yMin] [$core yMin] $row]
    && [near [expr {[$thr xMin] - [$f1_a xMax]}] [expr {round(50.0 * $dbu)}] $site]
    && [near [expr {[$corr_a xMin] - [$thr xMax]}] [expr {round(40.0 * $dbu)}] $site]
    && [near [expr {[$corr_b xMin] - [$corr_a xMax]}] [expr {round(40.0 * $dbu)}] $site]}]
  check south_row $south_ok "(thresholds, correlation A and B along the south edge with 40 um channels)"

  # every pair of macros keeps a 40 um channel
  set closest 1e12
  set names [dict keys $box]
  foreach first $names {
    foreach second $names {
      if {$first >= $second} {
        continue
      }
      set a [dict get $box $first]
      set b [dict get $box $second]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      set closest [expr {min($closest, max($gap_x, $gap_y))}]
    }
  }
  check channels [expr {$closest >= round(40.0 * $dbu)}] "(closest pair [um $closest] um apart)"
}

# HALOS
set halo [expr {round(10.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$cell xMax] > [$keep xMin] - $halo && [$cell xMin] < [$keep xMax] + $halo
        && [$cell yMax] > [$keep yMin] - $halo && [$cell yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
check halos [expr {$intruders == 0}] "($intruders cells within 10 um of a macro)"

# PINS
set die [$block getDieArea]
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  return [$bterm getBBox]
}
set listed [expr {[llength [lsearch -all -inline -not -exact $north_pins ""]] + [llength [lsearch -all -inline -not -exact $west_pins ""]]}]
set supply 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    incr supply
  }
}
check pin_list [expr {$listed == [llength [$block getBTerms]] - $supply}] "($listed listed, [expr {[llength [$block getBTerms]] - $supply}] signal ports)"

set previous -1
set ok 1
foreach name $north_pins {
  if {$name eq ""} {
    continue
  }
  set pin [pin_box $name]
  if {$pin eq "NULL" || [$pin yMax] != [$die yMax] || [$pin xMin] <= $previous} {
    set ok 0
    puts "check: north pin $name out of place"
    break
  }
  set previous [$pin xMin]
}
if {[dict size $box] == 7} {
  set first [pin_box [lindex $north_pins 0]]
  set ok [expr {$ok && [$first xMin] > [[dict get $box u_res_f0_b] xMax] && $previous < [[dict get $box u_res_f1_b] xMin]}]
}
check north_pins $ok "(streams in the team's order between the north macros)"

set previous -1
set ok 1
foreach name $west_pins {
  if {$name eq ""} {
    continue
  }
  set pin [pin_box $name]
  if {$pin eq "NULL" || [$pin xMin] != [$die xMin] || [$pin yMin] <= $previous} {
    set ok 0
    puts "check: west pin $name out of place"
    break
  }
  set previous [$pin yMax]
}
if {[dict size $box] == 7} {
  set ok [expr {$ok && $previous < [[dict get $box u_res_f0_a] yMin]}]
}
check west_pins $ok "(AHB-Lite, clock, reset and scan in order below the west macro)"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
check pin_layers [expr {$high_pins == 0}] "($high_pins signal pin shapes above Metal5)"

set script [open flow/setup.tcl]
set text [read $script]
close $script
set layers_ok [regexp {set_routing_layers -signal (\w+)-(\w+) -clock (\w+)-(\w+)} $text -> low high clock_low clock_high]
if {$layers_ok} {
  set layers_ok [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_level && [[$tech findLayer $clock_high] getRoutingLevel] <= $top_level}]
}
check routing_layers $layers_ok "(signals [expr {[info exists low] ? "$low-$high" : "unset"}])"

set top_metal2 0
set supply_pins_ok 1
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          set supply_pins_ok 0
        }
      }
    }
  }
}
check top_metal2 [expr {$top_metal2 == 0}] "($top_metal2 grid shapes on TopMetal2)"
check supply_pins $supply_pins_ok "(block supply pins on TopMetal1)"

# SCAN CHAINS
set domain {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
}
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfbbp|dlhq|dlhr|dllr)} $master]} {
    incr plain_flops
  }
}
check full_scan [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] "([llength $scan_flops] scan flops, $plain_flops others)"

# loads of a net, looking through buffers that the flow inserted
proc fanout {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set found [concat $found [fanout [[[$iterm getInst] findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc first_stage {inst domain} {
  if {[string match {*.stage1$*} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      return 1
    }
    if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} {
      return 1
    }
  }
  return 0
}

set chained {}
set chain_count 0
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set clocks {}
  set length 0
  set last NULL
  set closed 0
  while {$length <= [llength $scan_flops]} {
    set next NULL
    foreach load [fanout $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set closed 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$closed || $next eq "NULL"} {
      break
    }
    dict set chained $next $index
    if {[dict exists $domain $next]} {
      dict set clocks [dict get $domain $next] 1
    } else {
      dict set clocks none 1
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set expected [expr {$index == 7 ? "hclk" : "clk"}]
  set ok [expr {$closed && $length > 0 && [dict keys $clocks] eq $expected && ![first_stage $last $domain]}]
  check chain_$index $ok "($length flops on [dict keys $clocks], from scan_in\[$index\] to scan_out\[$index\])"
  if {$ok} {
    incr chain_count
  }
}
check chains [expr {$chain_count == 8 && [dict size $chained] == [llength $scan_flops]}] \
  "($chain_count chains, [dict size $chained] of [llength $scan_flops] scan flops stitched)"

set enable_loads 0
foreach load [fanout [[$block findBTerm scan_en] getNet]] {
  if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
    incr enable_loads
  }
}
check scan_enable [expr {$enable_loads >= [llength $scan_flops]}] "($enable_loads enables reached from scan_en)"

puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
