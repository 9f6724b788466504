set_thread_count 8

# KIT
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name $sram_names {
  read_liberty -corner slow $sram_dir/lib/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib
}


# CONSTRAINTS
# A name that matches nothing is only a warning in OpenSTA. Here it stops the stage.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $messages]
  if {$unmatched > 0} {
    error "constraints: $unmatched names in $file match nothing"
  }
}

# FLOW CONSTRAINTS
# scan_en stays free in the flow, so that its tree is buffered and the shift paths through
# SCD are timed and get hold repair. Both sign-off modes hold it by case analysis, and in
# shift it has a whole 40 ns cycle to settle, so paths from it are bounded by that cycle
# here and not repaired at the functional period.
proc read_flow_constraints {} {
  read_constraints constraints/csd_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_max_delay 40.0 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# PARASITIC ESTIMATES
# The platform's wire values, scaled to match the slack of run 14's extraction at sign-off's
# maximum RC on the same netlist. Global routing read 0.17 ns (median) too pessimistic with
# the platform's capacitance, and placement 0.11 ns too optimistic on the 200 worst endpoints.
# Vias keep the platform's values.
#
# Metal5 takes its capacitance from run 18's extraction (1.64e-4 pF/um nominal over 24,710
# nets), since the platform's value is half that of the other layers. With 0.9 times the
# platform's value, global routing read the long Metal5 nets of the 50 worst extracted
# endpoints 0.25 ns too fast, and none of them was repaired.
proc set_estimate_rc {} {
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.52209E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.64549E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.49809E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.6E-04
  set_wire_rc -signal -resistance 2.48711E-03 -capacitance 1.81726E-04
  set_wire_rc -clock -resistance 2.98324E-03 -capacitance 1.52053E-04
}

# STAGE START
# Each stage after the floorplan opens the database of the one before it like this.
proc open_stage {database} {
  global platform_dir
  read_db $database
  read_flow_constraints
  source $platform_dir/setRC.tcl
  set_estimate_rc
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  # The platform's list, without sg13g2_slgcp_1, which the clock gate wrapper instantiates.
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

  # Before the tree, an ideal clock takes the slew of one buffer driving every sink, far
  # outside the SRAM tables. A typical leaf slew stands in until the tree is built.
  set_clock_transition 0.15 [all_clocks]
}

# SUPPLY CHECK
proc check_supplies {} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "supply: $unconnected supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# REBUFFER CHAINS
# Setup repair can string dozens of single-load buffers in series on one path and then fail
# on it (after the first tree of run 14, 40 of them held 3.5 ns on the worst path). Runs of
# four or more such buffers are taken out. Shorter runs are repeaters on long wires: taking
# out every run of two or more in run 15 cost 0.47 ns of WNS at the clock tree.
proc remove_rebuffer_chains {} {
  set next {}
  set fed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  dict for {head following} $next {
    if {[dict exists $fed $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 4} {
      lappend names {*}$chain
    }
  }
  # An empty list would make remove_buffers strip every buffer, the clock tree too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "repair: [llength $names] buffers in runs of four or more removed"
}

# CHANGES ON A ROUTED DATABASE
# Cells that a repair adds, resizes or pushes aside lose their wires' contact with their
# pins, so the nets of every such cell are routed again. Without this the router stopped
# with DRT-0206 in run 15, after diodes had pushed their neighbours aside.
proc placement_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc unroute_changed {before} {
  set nets {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $changed [dict size $nets]]
}

# Each round places diodes and routes again.
proc antenna_rounds {label route_command rounds} {
  set round 0
  while {[check_antennas] > 0 && $round < $rounds} {
    set before [placement_snapshot]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    lassign [unroute_changed $before] cells nets
    global_route -end_incremental
    incr round
    puts "$label: antenna round $round, $cells cells new or moved, $nets nets routed again"
    {*}$route_command
  }
}

# STAGE REPORTS
# The checks and timing reports that close each stage from the clock tree on.
proc report_stage {label report} {
  check_supplies
  if {![check_setup -verbose]} {
    error "$label: check_setup found unconstrained or unclocked logic"
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
  report_checks -path_delay min -corner slow -group_path_count 3 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -digits 3 >> $report
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  report_design_area
}
