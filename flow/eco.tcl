source flow/setup.tcl
set ::clock_tree_built 1
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
open_stage build/csd/$stage_in.odb
source flow/spares.tcl
source flow/diodes.tcl

set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "targeted"}]

# In the rule rounds the estimator is set up by one estimate of every net, which the
# extracted parasitics then replace. Without it, estimating a single net crashes when the
# resizer has not run first.
if {$eco_mode eq "targeted"} {
  estimate_parasitics -placement
}
proc read_extraction {} {
  global stage_in
  foreach corner {slow fast} {
    read_spef -corner $corner build/csd/${stage_in}_$corner.spef
  }
}
read_extraction

# TIMING ECO
# The last misses are repaired on the routed database with its extracted parasitics. Nets
# that a round routes again have no parasitics until the next extraction, so a second round
# runs on the extraction of the first and finds what the first one's new wires broke.
set block [ord::get_db_block]
set slew_misses [sta::max_slew_violation_count]
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
set antenna_nets [check_antennas]
puts [format "eco: %s starts at setup WNS %.3f ns, hold WNS %.3f ns, %d slew misses, %d antenna nets" \
  $stage_in $setup_slack $hold_slack $slew_misses $antenna_nets]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $slew_misses == 0 && $antenna_nets == 0} {
  puts "eco: nothing to repair, $stage_in written as $stage_out"
  write_db build/csd/$stage_out.odb
  exit
}
remove_fillers
set before [placement_snapshot]
global_route -start_incremental

# Nets that a round changes get the calibrated placement estimate, and every other net keeps
# its extracted parasitics. Without a source the resizer saw its new nets without wire: run
# 16's first round hung 0.313 pF on a sg13g2_buf_1 from repair_design (1.97 ns slew, -0.780 ns
# after extraction), as run 15's had hung 0.32 pF on another.
est::set_parasitics_src placement

# CELL BEFORE A PIN
# Skew, hold and slew cells are placed by rule: one cell between a net and one of its loads,
# beside that load, with both nets estimated again.
proc insert_before {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $master $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name"
  }
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType [$net getSigType]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $branch
  $iterm connect $branch
  set box [$iterm getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  est::estimate_parasitic_net [get_nets [$net getName]]
  est::estimate_parasitic_net [get_nets [$branch getName]]
}

proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# The first round repairs with the resizer. The resizer estimates every net that it looks at
# again, so after repair it read run 15's worst hold path (an SRAM data input) 0.146 ns too
# good, and a second round of it "repaired" that path with no cell. Later rounds therefore
# place their cells by rule, each one measured on the extracted parasitics.
puts "eco: $eco_mode round"

# RESIZER REPAIR
# Removed rebuffer chains leave drivers above the fanout limit of 8 (seven in run 15's
# route), so the design rules are repaired first and setup after them. Hold buffers in front
# of the SRAM inputs broke their slew limit in run 14 (1.276 ns against 0.595 at slow), so
# slew is repaired again after hold. Its margin covers the typical corner, whose SRAM limit
# is 20% lower and which the flow does not load.
#
# In this round the resizer runs without the estimate that sets up the rule rounds, since
# with it repair_design stops (EST-0104). It then estimates every net that it visits again,
# and its sweep of every driver took run 16's route from -0.226 ns to -0.652 ns on placement
# estimates. The extraction is read again after each sweep, so that only new nets and the
# nets on repaired paths keep an estimate.
if {$eco_mode eq "repair"} {
  report_check_types -max_fanout -max_slew -max_capacitance -violators
  repair_design -slew_margin 20 -cap_margin 10
  read_extraction

  # U_SELECT DRIVERS
  # The change order hangs its compare on nets of u_select, whose drivers the base sizes for
  # the base's own slack. In run 25 a sg13g2_nor2_1 on the threshold multiplexer's select
  # drove 0.13 pF at 1.7 ns of slew, and with the patch's loads the compare missed by 0.040 ns
  # while the base path kept 2.7 ns. Drivers of u_select take the next drive strength until
  # their output slew at slow is at most 0.5 ns, so that the patch's loads cost little.
  set select_sized 0
  foreach pass {1 2 3} {
    set grown 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![string match u_select/* $name] || [string match *spare* $name]
          || [regexp {^sg13g2_(dl|slgcp|lgcp|tie|antenna|fill|decap)} $master]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [pin_of [get_cells $name] [[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property $pin slew_max] <= 0.5} {
          continue
        }
        regexp {^(.*)_([0-9]+)$} $master all base size
        foreach bigger {2 4 8 16} {
          if {$bigger > $size && [[ord::get_db] findMaster ${base}_$bigger] ne "NULL"} {
            replace_cell [get_cells $name] ${base}_$bigger
            incr grown
            break
          }
        }
      }
    }
    incr select_sized $grown
    if {$grown == 0} {
      break
    }
  }
  puts "eco: $select_sized u_select drivers sized up for the change order's loads"
  read_extraction
  repair_timing -setup -setup_margin 0.05 -max_passes 10
  repair_timing -hold -hold_margin 0.05
  repair_design -slew_margin 20 -cap_margin 10
  read_extraction
  repair_timing -setup -setup_margin 0.05 -max_passes 10
}

# RULE ROUNDS
# Cells are sized, skewed and added by rule, each change measured on the extraction.
if {$eco_mode eq "targeted"} {
  # Timing is read one pin at a time here, on one thread, so that the round repeats exactly.
  # The design's worst slack, read after these steps, is not to be trusted: run 16's rounds
  # printed -7.161 and -3.850 ns where their extractions read -0.156 and -0.004 ns, and the
  # same edits read -0.185 ns when the worst slack was also read after each one.
  set_thread_count 1
  set skew_target [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : 0.0}]

  # DRIVER SIZE
  # A cell on a path below the target whose output slew is above 0.25 ns at slow takes the
  # next drive strength that the library has, while the endpoint gains and hold at its output
  # keeps 0.02 ns. The wire keeps its extraction, so the gain is measured as it will be. Run
  # 16's first round left sg13g2_buf_1 fanout buffers on 0.09 pF at 0.6 ns of slew.
  proc next_size {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master all base size]} {
      return ""
    }
    foreach bigger {2 4 8 16} {
      if {$bigger > $size && [[ord::get_db] findMaster ${base}_$bigger] ne "NULL"} {
        return ${base}_$bigger
      }
    }
    return ""
  }

  # Path objects do not outlive the next timing update, so their pins are read out first.
  set failing {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max $skew_target] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    lappend failing [list [get_property $path endpoint] $outputs]
  }
  set sized 0
  set seen {}
  foreach item $failing {
    lassign $item end outputs
    foreach pin $outputs {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set bigger [next_size $master]
      if {[dict exists $seen $name] || $bigger eq "" || [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|tie|antenna)} $master]
          || [get_property $pin slew_max] < 0.25} {
        continue
      }
      dict set seen $name 1
      set slack [get_property $end slack_max]
      replace_cell $cell $bigger
      if {[get_property $end slack_max] <= $slack || [get_property $pin slack_min] < 0.02} {
        replace_cell $cell $master
        continue
      }
      incr sized
      puts [format "eco: size %s %s to %s, %s from %.3f to %.3f ns" $name $master $bigger [get_full_name $end] $slack [get_property $end slack_max]]
    }
  }
  puts "eco: $sized cells sized up"

  # USEFUL SKEW
  # An endpoint below the target gets single buffers between its leaf and its own clock pin,
  # one at a time while its slack stays below the target, as long as its own outgoing paths
  # and its hold keep 0.1 ns more than the buffer takes. Run 15's worst path is a 5.7 ns
  # multiplier built of the library's only XOR size, launched and captured on one leaf, so
  # sizing cannot reach it and a delayed leaf would delay its launch too.
  set skew_master [[ord::get_db] findMaster sg13g2_buf_1]
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max $skew_target] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set skewed 0
  foreach end $ends {
    set data_pin [get_pins -quiet $end]
    if {$data_pin eq ""} {
      continue
    }
    set cell [get_cells -of_objects $data_pin]
    set output_pin [pin_of $cell Q]
    if {$output_pin eq ""} {
      continue
    }
    set clock_iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    for {set stage 0} {$stage < 4} {incr stage} {
      set slack [get_property $data_pin slack_max]
      set step [expr {$skew_target - $slack + 0.1}]
      if {$slack >= $skew_target || [get_property $output_pin slack_max] < $step || [get_property $data_pin slack_min] < $step} {
        break
      }
      insert_before $clock_iterm $skew_master ${stage_out}_skew_[incr skewed]
    }
    puts [format "eco: skew %s %.3f ns" $end [get_property $data_pin slack_max]]
  }
  puts "eco: $skewed skew buffers"

  # HOLD
  # A hold miss left after repair gets delay cells in front of its own pin while its setup
  # slack stays above 1.0 ns, which covers a sg13g2_dlygate4sd3_1 at slow.
  set hold_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0.02] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set delayed 0
  foreach end $ends {
    set data_pin [get_pins -quiet $end]
    if {$data_pin eq ""} {
      continue
    }
    for {set stage 0} {$stage < 2} {incr stage} {
      if {[get_property $data_pin slack_min] >= 0.02 || [get_property $data_pin slack_max] < 1.0} {
        break
      }
      insert_before [db_iterm $data_pin] $hold_master ${stage_out}_hold_[incr delayed]
    }
    puts [format "eco: hold %s %.3f ns" $end [get_property $data_pin slack_min]]
  }
  puts "eco: $delayed hold cells"

  # SRAM INPUT SLEW
  # The SRAM inputs allow 0.595 ns at slow, 0.476 at typical and 0.38 at fast. Repair leaves
  # pins that a small driver reaches over a long wire, or a gate behind a slow input (run 15's
  # route: ten pins from 0.45 to 0.62 ns at slow, u_corr_b A_ADDR[0] behind a sg13g2_a221oi_1
  # at 1.74 ns). Every signal input of a macro above 0.45 ns gets a buffer of its own beside it.
  set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set pin_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] > 0.45} {
        insert_before $iterm $pin_buffer_master ${stage_out}_slew_[incr pin_buffers]
      }
    }
  }
  puts "eco: $pin_buffers SRAM inputs buffered"
}
puts [format "eco: after repair setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow), %d slew misses" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] \
  [sta::max_slew_violation_count]]
set_thread_count 8

pin_diodes_follow eco

# Cells that kept their size are held while the new and resized ones are legalized.
spare_restore eco
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every net of a new, resized or moved cell is routed again.
lassign [unroute_changed $before] changed rerouted
puts "eco: $changed cells new, resized or moved, $rerouted nets routed again"
global_route -end_incremental
proc route {} {
  global stage_out
  detailed_route -output_drc build/csd/reports/${stage_out}_drc.rpt -droute_end_iter 64 -verbose 1
}
route

# Rerouted nets can break the antenna rule again (12 nets in run 14, which had no such round).
antenna_rounds eco route 3
check_antennas -report_file build/csd/reports/${stage_out}_antennas.rpt
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies
set_thread_count 1
puts [format "eco: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow), extracted parasitics and estimates on the changed nets" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
write_db build/csd/$stage_out.odb
