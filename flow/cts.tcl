source flow/setup.tcl
open_stage build/csd/5_place.odb

# SRAM CLOCK PINS
# Built with the registers, the SRAMs were balanced by their own insertion delay and clocked
# 0.7 ns after their capture registers, which the read paths cannot afford. Their clock pins
# leave the clock net for the tree and join the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set iterm [$inst findITerm ${port}_CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[[$iterm getNet] getName] ne "clk"} {
      error "cts: [$inst getName]/${port}_CLK is not on clk"
    }
    $iterm disconnect
    lappend sram_clocks [list $inst $port $iterm]
  }
}

# CLOCK TREES
# Leaves take up to 8 sinks, Liberty's fanout limit. The spare flops are clocked from
# placement on, so no sink joins a leaf later. With the clock wire values below, a buffer
# every 200 um holds the slew, and the free registers come 0.5 ns earlier than with one
# every 100 um. Dummy loads are left out, because the leaf sizes below change the loads
# they were chosen to even out. They drew 1.4 mW at the typical corner.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Each SRAM port joins the tree two buffers above the leaf of most of its capture registers,
# about 0.2 ns ahead of them (review item R7). One buffer up was too close to registers on
# neighbouring leaves.
source flow/trace.tcl
proc feeding_net {net} {
  set driver [[$net getFirstOutput] getInst]
  switch -glob [[$driver getMaster] getName] {
    sg13g2_buf_* {return [[$driver findITerm A] getNet]}
    sg13g2_slgcp_* {return [[$driver findITerm CLK] getNet]}
  }
  error "cts: clock net [$net getName] is driven by [[$driver getMaster] getName]"
}
proc gate_input_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return [[[$driver getInst] findITerm CLK] getNet]
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set feeds {}
foreach item $sram_clocks {
  lassign $item inst port iterm
  set leaves {}
  foreach output [$inst getITerms] {
    if {[string match ${port}_DOUT* [[$output getMTerm] getName]]} {
      set capture [capture_register $output 3]
      if {[llength $capture] > 0} {
        dict incr leaves [[[lindex $capture 0] findITerm CLK] getNet]
      }
    }
  }
  # A write-only port shares the feed of the macro's read port.
  if {[dict size $leaves] == 0} {
    if {![dict exists $feeds $inst]} {
      error "cts: [$inst getName] has no port with capture registers"
    }
    $iterm connect [dict get $feeds $inst]
    puts "cts: [$inst getName]/${port}_CLK on [[dict get $feeds $inst] getName], write port"
    continue
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  # Capture registers behind a clock gate hang their port on the gate's own clock input,
  # since the macro must be clocked on every access.
  set feed [feeding_net [feeding_net $leaf]]
  set gate_input [gate_input_above $feed]
  if {$gate_input ne ""} {
    set feed $gate_input
  }
  $iterm connect $feed
  dict set feeds $inst $feed
  puts "cts: [$inst getName]/${port}_CLK on [$feed getName], two buffers above [$leaf getName]"
}
# CLOCK NET FANOUT
# Sinks of a clock net move, sorted by position, behind new buffers of at most size sinks.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
proc split_sinks {net sinks size} {
  global block buffer_master
  set placed {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $x $y $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set count [llength $placed]
  set groups [expr {($count + $size - 1) / $size}]
  set group_size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $group_size} {
    set name split_[$net getName]_$first
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set group [lrange $placed $first [expr {$first + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$net getName], $count sinks behind $groups new buffers"
}

# The tree builder can give a root more than 8 branches (hclk had 16 in one run). Every
# net keeps within the fanout limit of 8.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 8} {
    split_sinks $net $sinks 8
  }
}

detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival of the built tree, so the constraints are
# read again now.
set ::clock_tree_built 1
read_flow_constraints

# The built tree is measured with clock wire values fitted to run 18's extraction, in which
# the clock nets run mostly on Metal3 and Metal2 at double spacing. With the signal values
# the placement estimate read the free registers 0.34 ns late, and the gated branches up to
# 0.27 ns later against them than the routed tree has them, so the balance below left the
# 628 registers of u_corr's data gate 0.2 ns early.
set_wire_rc -clock -resistance 6.0E-04 -capacitance 1.6E-04
estimate_parasitics -placement

# CLOCK BUFFER SIZES
# Leaf buffers, which drive registers only, take the smallest size whose sinks see at most
# 0.15 ns of slew at the slow corner, which holds the typical corner near 0.12 ns. Trunk
# buffers, which include the drivers of the clock gates and of the SRAM clock pins, go no
# smaller than sg13g2_buf_8 and grow where their loads miss the same target. Sized by slew
# alone, the trunk came out mostly sg13g2_buf_1 and sg13g2_buf_2 and doubled the insertion
# delay of the free registers.
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_target 0.15

proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc resize_for_slew {inst sizes} {
  global slew_target
  set net [[$inst findITerm X] getNet]
  foreach master $sizes {
    replace_cell [get_cells [$inst getName]] $master
    if {[load_slew $net] <= $slew_target} {
      break
    }
  }
}

set leaves {}
set trunk {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match delaybuf* $name]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  lappend [expr {$leaf ? "leaves" : "trunk"}] $inst
}
foreach inst $leaves {
  resize_for_slew $inst $clock_sizes
}
set floor [lsearch $clock_sizes sg13g2_buf_8]
foreach inst $trunk {
  set size [lsearch $clock_sizes [[$inst getMaster] getName]]
  if {$size > $floor || [load_slew [[$inst findITerm X] getNet]] > $slew_target} {
    resize_for_slew $inst [lrange $clock_sizes [expr {min($size, $floor)}] end]
  }
}

# A resized cell loses the wire load of the net at its input until the next estimate, so
# the slews are checked again on fresh parasitics.
estimate_parasitics -placement
set grown 0
foreach inst [concat $leaves $trunk] {
  if {[load_slew [[$inst findITerm X] getNet]] > $slew_target} {
    set size [lsearch $clock_sizes [[$inst getMaster] getName]]
    resize_for_slew $inst [lrange $clock_sizes $size end]
    incr grown
  }
}
set counts {}
foreach inst $leaves {
  dict incr counts [[$inst getMaster] getName]
}
set trunk_counts {}
foreach inst $trunk {
  dict incr trunk_counts [[$inst getMaster] getName]
}
puts "cts: [llength $leaves] leaf buffers sized, $counts, trunk $trunk_counts, $grown grown on fresh parasitics"

# DELAY BUFFERS
# The tree builder pads early clock gates with chains of its root buffer (sg13g2_buf_16), at
# the full clock rate. Past the first buffer of each chain they become sg13g2_buf_8, 7 ps
# faster each at two thirds of the power, and the gate balance below pads the gates that
# come out early. The first buffer keeps its size, because a lighter input pin there speeds up the
# gate tree above it and every gate beside the chain (0.37 ns for u_corr's data gate).
set delay_master sg13g2_buf_8
set swapped 0
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} {
    replace_cell [get_cells [$inst getName]] $delay_master
    incr swapped
  }
}
puts "cts: $swapped delay buffers past the chain heads made $delay_master"

detailed_placement
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder hangs each clock gate on the tree by an estimate of the branch below it.
# In run 14 the 628 registers behind u_corr's data gate came out 0.3 ns before the free
# registers, which cost the coefficient paths into them their setup. A gate whose registers
# arrive early by more than half a buffer gets buffers ahead of its clock pin. Late branches
# (the lane's pivot words, up to 0.3 ns) are left: moving their gates up the tree gained
# nothing, because the upper nets run far from the gates, and a branch of one buffer level
# came out 0.67 ns late behind the weak gate cell.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf* $master]} {
      return free
    }
    set net [[$inst findITerm A] getNet]
  }
  return free
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc gate_arrivals {} {
  report_worst_slack -max > /dev/null
  set groups {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend groups [clock_gate_of $iterm] [get_property $pin arrival_max_rise]
  }
  return $groups
}

set balance_master [[ord::get_db] findMaster sg13g2_buf_2]
proc balance_clock_gates {pass} {
  global block balance_master
  set groups [gate_arrivals]
  set target [median [dict get $groups free]]
  set early 0
  set late 0
  set spread 0.0
  foreach gate [dict keys $groups] {
    if {$gate eq "free"} {
      continue
    }
    set offset [expr {$target - [median [dict get $groups $gate]]}]
    set spread [expr {max($spread, abs($offset))}]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    if {$offset > 0.06} {
      incr early
      set count [expr {max(1, round($offset / 0.10))}]
      for {set index 0} {$index < $count} {incr index} {
        set name balance_${pass}_${index}_[$gate getId]
        set buffer [odb::dbInst_create $block $balance_master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        set feed [$clock_pin getNet]
        $clock_pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $branch
        $clock_pin connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
    } elseif {$offset < -0.06} {
      incr late
    }
  }
  puts [format "cts: gate balance pass %d, free registers at %.3f ns, worst gate offset %.3f ns, %d gates delayed, %d late" \
    $pass $target $spread $early $late]
}

foreach pass {1 2} {
  balance_clock_gates $pass
  detailed_placement
  estimate_parasitics -placement
}
set groups [gate_arrivals]
set target [median [dict get $groups free]]
set earliest 0.0
set latest 0.0
foreach gate [dict keys $groups] {
  set offset [expr {[median [dict get $groups $gate]] - $target}]
  set earliest [expr {min($earliest, $offset)}]
  set latest [expr {max($latest, $offset)}]
}
puts [format "cts: after balance, gated branches from %.3f to %+.3f ns of the free registers at %.3f ns" $earliest $latest $target]
puts [format "cts: before repair, setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# TIMING REPAIR
# Setup keeps a small margin for the router's parasitics, and hold one for the extraction.
# Slew keeps 20% in hand for the typical corner, where the SRAM pin limit is 20% lower.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20 -skip_buffering
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20
repair_design -slew_margin 20 -cap_margin 10
source flow/spares.tcl
spare_restore cts
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS AND REPORTS
estimate_parasitics -placement
report_stage cts build/csd/reports/6_cts_timing.rpt

write_db build/csd/6_cts.odb
