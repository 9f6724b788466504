# SPARE CELLS
# Sourced by the placement stages. A spare's inputs are held by tie cells of its own
# cluster, its output is open, and a spare flop has its reset held inactive and its data
# input low. Flops get their clock and scan connections where they are placed.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# General clusters, for later fixes
set spare_general_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_buf_4 1
  sg13g2_antennanp 1
}

# The change order's set: the cones of the 1.0 patch, cut at the base's nets, with a quarter
# more of each master and the drives that its post-route repair chose. The copy of the first
# statistic stands beside the statistic unit, the compare and the threshold multiplexer in
# the u_select region. Diodes follow the 23 that the 1.0 antenna repair needed at most.
set spare_copy_mix {
  sg13g2_sdfrbpq_1 24
  sg13g2_mux2_2 20
  sg13g2_nand2b_2 20
  sg13g2_mux4_1 7
  sg13g2_nor4_2 3
  sg13g2_inv_1 3
  sg13g2_a21oi_1 2
  sg13g2_a21o_1 2
  sg13g2_nand3_1 2
  sg13g2_or4_1 2
  sg13g2_nand2_1 2
  sg13g2_buf_4 6
  sg13g2_antennanp 12
}
set spare_select_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_1 39
  sg13g2_xnor2_1 19
  sg13g2_nor2b_1 5
  sg13g2_nand4_1 4
  sg13g2_and2_1 2
  sg13g2_buf_4 6
  sg13g2_antennanp 17
}
set spare_tap_master sg13g2_buf_8

proc spare_is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Tie nets hold at most 8 pins, the fanout limit. A net may not share its cell's name in a
# Verilog netlist.
proc spare_tie {prefix value} {
  global spare_block spare_ties
  set key $prefix/$value
  if {[dict exists $spare_ties $key]} {
    set net [dict get $spare_ties $key]
    if {[llength [$net getITerms]] < 9} {
      return $net
    }
  }
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set count [expr {[dict exists $spare_ties count/$key] ? [dict get $spare_ties count/$key] : 0}]
  set name ${prefix}_[string range $master 7 end]_$count
  set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $spare_block ${name}_net]
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  dict set spare_ties $key $net
  dict set spare_ties count/$key [incr count]
  return $net
}
set spare_ties {}

# The cells of one mix, named PREFIX_MASTER_N, with their inputs tied. A flop's clock, scan
# enable and scan input stay open until it is placed and stitched.
proc spare_create {prefix mix} {
  global spare_block spare_ties
  set insts {}
  foreach {master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $spare_block $master ${prefix}_[string range $master_name 7 end]_$index]
      lappend insts $inst
    }
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SCE SCD} || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        continue
      }
      $iterm connect [spare_tie $prefix [expr {$pin eq "RESET_B"}]]
    }
  }
  set ties {}
  foreach inst [$spare_block getInsts] {
    if {[string match ${prefix}_tie* [$inst getName]]} {
      lappend ties $inst
    }
  }

  # Diodes are spread evenly through the cluster's order, so that the cells laid in that order
  # have one a few sites away. A diode at the cluster's edge, 35 um from a gate whose new wire
  # broke the ratio on Metal3, never joined that wire's piece (run 19's change order).
  set diodes {}
  set others {}
  foreach inst $insts {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend diodes $inst
    } else {
      lappend others $inst
    }
  }
  set ordered {}
  set step [expr {double([llength $others]) / ([llength $diodes] + 1)}]
  set next $step
  set placed 0
  for {set index 0} {$index < [llength $others]} {incr index} {
    lappend ordered [lindex $others $index]
    if {$placed < [llength $diodes] && $index + 1 >= $next} {
      lappend ordered [lindex $diodes $placed]
      incr placed
      set next [expr {$next + $step}]
    }
  }
  return [concat $ordered [lrange $diodes $placed end] $ties]
}

proc spare_destroy {prefix insts} {
  global spare_block spare_ties
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net [$spare_block getNets] {
    if {[string match ${prefix}_tie* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach key [dict keys $spare_ties] {
    if {[string match *$prefix/* $key]} {
      dict unset spare_ties $key
    }
  }
}

# ROW SLOTS
# Before global placement only macros, their halos and the capture registers hold sites, so
# a cluster is laid into free row segments by script. Cells go into a window of the given
# width centred on the point, nearest rows first, and never into a keep-out box.
proc spare_boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc spare_taken_intervals {} {
  global spare_block
  set taken {}
  foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

proc spare_lay {insts x y width keepouts inside {commit 1}} {
  global spare_block spare_taken spare_dbu
  set half [expr {round($width * $spare_dbu / 2.0)}]
  set rows {}
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x - $half || [$box xMin] >= $x + $half} {
      continue
    }
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  set queue $insts
  set slots {}
  set taken $spare_taken
  foreach item [lsort -integer -index 0 $rows] {
    set row [lindex $item 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set height [[$row getSite] getHeight]
    if {[lindex $item 0] > 12 * $height} {
      break
    }
    set low [expr {max([$box xMin], $x - $half)}]
    set low [expr {[$box xMin] + $site * (($low - [$box xMin] + $site - 1) / $site)}]
    set high [expr {min([$box xMax], $x + $half)}]
    set cursor $low
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set cell_width [[$inst getMaster] getWidth]
      if {$cursor + $cell_width > $high} {
        break
      }
      set cell_box [list $cursor $row_y [expr {$cursor + $cell_width}] [expr {$row_y + $height}]]
      set blocked 0
      foreach keepout $keepouts {
        if {[spare_boxes_overlap $cell_box $keepout]} {
          set blocked 1
        }
      }
      if {$inside ne "" && ([lindex $cell_box 0] < [lindex $inside 0] || [lindex $cell_box 2] > [lindex $inside 2]
          || [lindex $cell_box 1] < [lindex $inside 1] || [lindex $cell_box 3] > [lindex $inside 3])} {
        set blocked 1
      }
      if {[dict exists $taken $row_y]} {
        foreach interval [dict get $taken $row_y] {
          if {[lindex $interval 0] < [lindex $cell_box 2] && $cursor < [lindex $interval 1]} {
            set blocked 1
          }
        }
      }
      if {$blocked} {
        incr cursor $site
        continue
      }
      lappend slots [list $inst $cursor $row_y [$row getOrient]]
      dict lappend taken $row_y [list $cursor [expr {$cursor + $cell_width}]]
      set queue [lrange $queue 1 end]
      incr cursor $cell_width
    }
    if {[llength $queue] == 0} {
      break
    }
  }
  if {[llength $queue] > 0} {
    return 0
  }
  if {$commit} {
    foreach slot $slots {
      lassign $slot inst slot_x slot_y orient
      $inst setOrient $orient
      $inst setLocation $slot_x $slot_y
      $inst setPlacementStatus FIRM
    }
    set spare_taken $taken
  }
  return 1
}

# Keep-out boxes: every macro with 20 um around it, and the channels between facing macros,
# 60 um further at each open end, where the routes that cross the channel gather.
proc spare_keepouts {} {
  global spare_block spare_dbu
  set margin [expr {round(20 * $spare_dbu)}]
  set mouth [expr {round(60 * $spare_dbu)}]
  set reach [expr {round(120 * $spare_dbu)}]
  set macros {}
  foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set keepouts {}
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  foreach a $macros {
    foreach b $macros {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$bx0 > $ax1 && $bx0 - $ax1 <= $reach && $ay0 < $by1 && $by0 < $ay1} {
        lappend keepouts [list $ax1 [expr {max($ay0, $by0) - $mouth}] $bx0 [expr {min($ay1, $by1) + $mouth}]]
      }
      if {$by0 > $ay1 && $by0 - $ay1 <= $reach && $ax0 < $bx1 && $bx0 < $ax1} {
        lappend keepouts [list [expr {max($ax0, $bx0) - $mouth}] $ay1 [expr {min($ax1, $bx1) + $mouth}] $by0]
      }
    }
  }
  return $keepouts
}

proc spare_region_box {} {
  global spare_block
  foreach region [$spare_block getRegions] {
    if {[$region getName] eq "select_region"} {
      set box [lindex [$region getBoundaries] 0]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "spares: no select_region"
}

proc spare_select_group {} {
  global spare_block
  foreach region [$spare_block getRegions] {
    if {[$region getName] eq "select_region"} {
      return [lindex [$region getGroups] 0]
    }
  }
  error "spares: no select_region group"
}

# A cluster moves in 10 um steps, up to 150 um, to the nearest point where it fits.
proc spare_fit {insts x y width keepouts inside} {
  global spare_dbu
  set step [expr {round(10 * $spare_dbu)}]
  for {set ring 0} {$ring <= 15} {incr ring} {
    set candidates {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        lappend candidates [list [expr {$dx * $dx + $dy * $dy}] [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance cx cy
      if {[spare_lay $insts $cx $cy $width $keepouts $inside 0]} {
        spare_lay $insts $cx $cy $width $keepouts $inside 1
        return [list $cx $cy]
      }
    }
  }
  return {}
}

# UNIT OF A CLUSTER
# The unit whose registers are most numerous within 80 um, or 160 um where none is nearer.
set spare_units {u_loader u_lane0 u_corr u_stat u_select u_result u_regs}
proc spare_unit_at {x y} {
  global spare_block spare_dbu spare_units
  foreach radius {80 160 320} {
    set limit [expr {$radius * $spare_dbu}]
    set counts {}
    foreach inst [$spare_block getInsts] {
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match *spare_* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] ix iy
      if {abs($ix - $x) > $limit || abs($iy - $y) > $limit} {
        continue
      }
      set unit [lindex [split [$inst getName] "./"] 0]
      if {$unit in $spare_units} {
        dict incr counts $unit
      }
    }
    if {[dict size $counts] > 0} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
  }
  return u_select
}

proc spare_rename {inst name} {
  if {![$inst rename $name]} {
    error "spares: cannot rename [$inst getName] to $name"
  }
}

# A net and every branch that buffers grow from it, from the net that the logic drives.
proc spare_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc spare_tree {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![spare_is_buffer [$driver getInst]] || [string match *spare_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [spare_is_buffer $inst] && ![string match *spare_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc spare_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Only the listed cells move; every other placed cell is held.
proc spare_legalize {free} {
  global spare_block
  set free_names {}
  foreach inst $free {
    dict set free_names [$inst getName] 1
  }
  set held {}
  foreach inst [$spare_block getInsts] {
    if {![dict exists $free_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The resizer may size a spare up where its scan output drives a long hop of the chain, and
# a fixed spare then overlaps its neighbour (run 20 stopped in placement on one). Every
# spare takes back the master that its name gives, and repair buffers the net instead.
proc spare_restore {label} {
  global spare_block spare_tap_master
  set restored 0
  foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {[regexp {spare_tap_[0-9]+$} $name]} {
      set master $spare_tap_master
    } elseif {[regexp {spare_(?:[0-9]+|copy|select)_([a-z0-9_]+)$} $name all kind]} {
      set master sg13g2_[regsub {_[0-9]+$} $kind {}]
    } else {
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "$label: $restored spare cells restored to their masters"
}
