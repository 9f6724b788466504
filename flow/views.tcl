set threads [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
set_thread_count $threads

# KIT
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# Standard cells and memories by corner. The kit has no fast cell Liberty at -55 C, so the
# fast corner pairs -40 C cells with -55 C memories, as the flow stages do.
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

# RUN
set view $::env(VIEW)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/csd/9_final.odb"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/csd/views"}]
if {$view ni {lef spef lib verilog sdc}} {
  error "views: unknown view $view"
}
if {![dict exists $corner_libraries $corner]} {
  error "views: unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "views: unknown mode $mode"
}

# Every view is written and checked in the work folder and moved into the views folder only
# when its checks pass, so that a failed run never leaves a view that make takes as current.
set work [file dirname $views]/views_work/$view
file mkdir $views $work

# HELPERS
proc liberty_files {corner} {
  global corner_libraries platform_dir sram_dir sram_names
  lassign [dict get $corner_libraries $corner] cells memories
  set files [list $platform_dir/lib/$cells.lib]
  foreach name $sram_names {
    lappend files $sram_dir/lib/${name}_$memories.lib
  }
  return $files
}

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file is missing or empty"
  }
}

proc publish {file} {
  global views
  check_written $file
  file rename -force $file $views/[file tail $file]
  puts "views: wrote $views/[file tail $file], [file size $views/[file tail $file]] bytes"
}

# Runs a check script in a tool session of its own and returns what it printed.
proc run_tool {tool name script} {
  global work
  set file $work/$name.tcl
  set channel [open $file w]
  puts $channel $script
  close $channel
  if {[catch {exec $tool -no_init -exit $file 2>@1} output]} {
    puts $output
    error "views: $name failed in $tool"
  }
  return $output
}

# A name that matches nothing stops the run, as in the flow stages.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $messages]
  if {$unmatched > 0} {
    error "constraints: $unmatched names in $file match nothing"
  }
}

# Parasitics for a net that the database does not have stop the run.
proc read_parasitics {file} {
  utl::teeStringBegin
  read_spef $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*not found} $messages]
  if {$unmatched > 0} {
    error "views: $unmatched names in $file match nothing in the database"
  }
}

# Capacitance to ground and coupling in fF and resistance in ohm over every extracted net.
proc extracted_totals {} {
  set capacitance 0.0
  set resistance 0.0
  foreach net [[ord::get_db_block] getNets] {
    set capacitance [expr {$capacitance + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    set resistance [expr {$resistance + [$net getTotalResistance]}]
  }
  return [list $capacitance $resistance]
}

# Setup and hold in ns at each input against each clock, with the input delays at zero, and
# the latest and earliest arrival at each output. The same procedure times the block and
# the wrapper of its model, each in a session of its own.
proc port_figures {inputs outputs clocks} {
  set figures {}
  foreach port $outputs {
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1]
        if {[llength $ends] > 0} {
          dict set figures [list $port $side $edge] [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
        }
      }
    }
  }
  foreach clock $clocks {
    unset_input_delay [get_ports $inputs]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set period [get_property [get_clocks $clock] period]
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side -group_path_count 1]
          if {[llength $ends] == 0} continue
          set slack [expr {[[lindex $ends 0] slack] * 1e9}]
          dict set figures [list $port $clock $check $edge] [expr {$check eq "setup" ? $period - $slack : -$slack}]
        }
      }
    }
  }
  return $figures
}

proc read_figures {file} {
  if {![file exists $file]} {
    error "views: $file was not written"
  }
  set channel [open $file]
  set figures [read $channel]
  close $channel
  if {[catch {dict size $figures} count] || $count == 0} {
    error "views: $file holds no figures"
  }
  return $figures
}

proc read_corner {corner} {
  define_corners $corner
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

switch $view {
  lef {
    # ABSTRACT
    file delete $views/csd.lef
    read_db $database
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $work/csd.lef
    check_written $work/csd.lef

    # OBSTRUCTIONS
    # The abstract obstructs the bounding box of the block's shapes on every layer, which
    # leaves the east margin open and covers the TopMetal1 supply straps that are the pins. Metal1 to Metal5
    # are covered over the whole outline instead, and TopMetal1 holds nothing but the pins.
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
    set covered_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set cover "  OBS\n"
    foreach layer $covered_layers {
      append cover "    LAYER $layer ;\n      RECT  $outline ;\n"
    }
    append cover "  END\n"
    set channel [open $work/csd.lef]
    set text [read $channel]
    close $channel
    if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$cover" text] != 1} {
      error "views: csd.lef has no obstruction section to replace"
    }
    set channel [open $work/csd.lef w]
    puts -nonewline $channel $text
    close $channel

    # READ BACK
    # The abstract is read into a database of its own with the kit's technology LEF only,
    # as the chip will read it.
    set check_db [odb::dbDatabase_create]
    odb::read_lef $check_db $platform_dir/lef/sg13g2_tech.lef
    set library [odb::read_lef $check_db $work/csd.lef]
    set master [$library findMaster csd]
    if {$master eq "NULL"} {
      error "views: csd.lef has no macro csd"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      error "views: csd.lef size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
    }
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set obstructed {}
    foreach box [$master getObstructions] {
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $die_box} {
        lappend obstructed [[$box getTechLayer] getName]
      }
    }
    if {[lsort $obstructed] ne [lsort $covered_layers] || [llength [$master getObstructions]] != [llength $covered_layers]} {
      error "views: csd.lef obstructs [lsort -unique $obstructed] over the outline and has [llength [$master getObstructions]] obstructions, for $covered_layers"
    }
    set missing 0
    foreach bterm [$block getBTerms] {
      set mterm [$master findMTerm [$bterm getName]]
      if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
        puts "views: port [$bterm getName] has no pin in csd.lef"
        incr missing
        continue
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$mterm getSigType] ne [$bterm getSigType]} {
          puts "views: supply pin [$bterm getName] is [$mterm getSigType] in csd.lef"
          incr missing
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        if {[lsort -unique $layers] ne "TopMetal1"} {
          puts "views: supply pin [$bterm getName] is on [lsort -unique $layers]"
          incr missing
        }
      }
    }
    if {$missing > 0 || [llength [$master getMTerms]] != [llength [$block getBTerms]]} {
      error "views: csd.lef has [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports, $missing faults"
    }
    set signal_layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend signal_layers [[$box getTechLayer] getName]
        }
      }
    }
    puts "views: csd.lef read back, [llength [$master getMTerms]] pins, signal pins on [lsort -unique $signal_layers], supply pins on TopMetal1, obstructions over the outline on [join $covered_layers {, }]"
    publish $work/csd.lef
  }

  spef {
    # EXTRACTION
    # Sign-off extracts once with the platform's rules and takes its maximum RC corner as
    # that extraction with 1.12 times the capacitance, its minimum with 0.88 times, and
    # resistance at nominal in both. The views are scaled the same way.
    file delete $views/csd_$corner.spef
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set nominal [extracted_totals]
    set factor [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set scaled [extracted_totals]
    if {abs([lindex $scaled 0] / [lindex $nominal 0] - $factor) > 1e-6
        || abs([lindex $scaled 1] / [lindex $nominal 1] - 1.0) > 1e-6} {
      error "views: scaled extraction has [lindex $scaled 0] fF and [lindex $scaled 1] ohm against [lindex $nominal 0] fF and [lindex $nominal 1] ohm at nominal, for a factor of $factor on capacitance"
    }
    write_spef $work/csd_$corner.spef
    check_written $work/csd_$corner.spef

    # NET COUNT AND CAPACITANCE
    set channel [open $work/csd_$corner.spef]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
      error "views: csd_$corner.spef does not give capacitance in pF"
    }
    set written 0
    set total 0.0
    foreach {- capacitance} [regexp -all -inline -line {^\*D_NET \S+ (\S+)$} $text] {
      incr written
      set total [expr {$total + $capacitance * 1000.0}]
    }
    if {$written != [regexp -all -line {^\*D_NET } $text]} {
      error "views: csd_$corner.spef has net headers that do not parse"
    }
    # Extraction writes the signal nets that have routing.
    set expected 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr expected
      }
    }
    puts "views: csd_$corner.spef has $written nets, the database $expected routed signal nets of [llength [[ord::get_db_block] getNets]]"
    if {$written == 0 || $written != $expected} {
      error "views: csd_$corner.spef has $written nets for $expected routed signal nets"
    }
    if {abs($total / [lindex $scaled 0] - 1.0) > 1e-3} {
      error "views: csd_$corner.spef holds $total fF, the scaled extraction [lindex $scaled 0] fF"
    }
    puts [format "views: csd_%s.spef holds %.1f pF, %.3f times the nominal extraction's %.1f pF, resistance at nominal" \
      $corner [expr {$total / 1000.0}] [expr {[lindex $scaled 0] / [lindex $nominal 0]}] [expr {[lindex $nominal 0] / 1000.0}]]
    publish $work/csd_$corner.spef
  }

  lib {
    # CORNER
    file delete $views/csd_$corner.lib
    read_corner $corner
    read_db $database
    read_parasitics $views/csd_$corner.spef
    report_parasitic_annotation

    # CONSTRAINTS
    # The model is written from a copy of the func constraints without set_driving_cell,
    # because write_timing_model adds the driving cell of the clock port to every arc. The
    # output load goes too. The model takes each output's arrival at the load that the port
    # has and extends it along the driver's table from the port's wire, which it gives as
    # the pin's capacitance, so a load on the port while it is written is counted twice.
    set channel [open constraints/csd_common.tcl]
    set text [read $channel]
    close $channel
    if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
      error "views: expected one set_driving_cell in constraints/csd_common.tcl"
    }
    if {![regexp -line {^set_load (\S+) \[all_outputs\]$} $text -> port_load]
        || [regsub -all -line {^set_load .*$} $text {} text] != 1} {
      error "views: expected one set_load on all outputs in constraints/csd_common.tcl"
    }
    set channel [open $work/csd_common_$corner.tcl w]
    puts -nonewline $channel $text
    close $channel
    set channel [open constraints/csd_func.sdc]
    set text [read $channel]
    close $channel
    if {[regsub -all -line {^source constraints/csd_common\.tcl$} $text "source $work/csd_common_$corner.tcl" text] != 1} {
      error "views: expected one source of csd_common.tcl in constraints/csd_func.sdc"
    }
    set channel [open $work/csd_func_$corner.sdc w]
    puts -nonewline $channel $text
    close $channel
    set ::clock_tree_built 1
    read_constraints $work/csd_func_$corner.sdc
    puts [format "views: %s setup WNS %.3f ns, hold WNS %.3f ns inside the block" $corner \
      [sta::worst_slack -max] [sta::worst_slack -min]]

    # TIMING MODEL
    write_timing_model -library_name csd_$corner -cell_name csd $work/csd_$corner.lib
    check_written $work/csd_$corner.lib

    # READ BACK
    # The model lists the supply ports as plain input pins, so only the signal ports are
    # looked for.
    set output [run_tool sta lib_$corner [subst -nocommands {
      read_liberty $work/csd_$corner.lib
      foreach pin [get_lib_pins csd_$corner/csd/*] {
        puts "pin [get_name \$pin]"
      }
    }]]
    set pins [regexp -all -inline -line {^pin \S+$} $output]
    set missing 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && "pin [$bterm getName]" ni $pins} {
        puts "views: port [$bterm getName] has no pin in csd_$corner.lib"
        incr missing
      }
    }
    if {[llength $pins] == 0 || $missing > 0} {
      error "views: csd_$corner.lib lacks $missing of the ports"
    }
    set channel [open $work/csd_$corner.lib]
    set text [read $channel]
    close $channel
    foreach type {setup_rising hold_rising rising_edge} {
      set arcs($type) [regexp -all "timing_type *: *\"?$type\"? *;" $text]
      if {$arcs($type) == 0} {
        error "views: csd_$corner.lib has no $type arc"
      }
    }
    puts "views: csd_$corner.lib read back, [llength $pins] pins, $arcs(setup_rising) setup, $arcs(hold_rising) hold and $arcs(rising_edge) clock-to-output arcs"

    # SAMPLE AND WRAPPER
    # Every single port and the first and last bit of each bus, apart from the clocks.
    set clocks {}
    set sources {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
      lappend sources [get_full_name [lindex [get_property $clock sources] 0]]
      dict set periods [get_name $clock] [get_property $clock period]
    }
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        dict lappend bits $base $index
      } else {
        set base $name
        dict set bits $base {}
      }
      dict set directions $base [string tolower [$bterm getIoType]]
    }
    set inputs {}
    set outputs {}
    set declarations {}
    set connections {}
    dict for {base indices} $bits {
      set range ""
      set sampled [list $base]
      if {[llength $indices] > 0} {
        set indices [lsort -integer $indices]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        set sampled [lsort -unique [list "$base\[[lindex $indices 0]\]" "$base\[[lindex $indices end]\]"]]
      }
      if {[dict get $directions $base] eq "output"} {
        lappend outputs {*}$sampled
      } elseif {$base ni $sources} {
        lappend inputs {*}$sampled
      }
      lappend declarations "  [dict get $directions $base] $range$base;"
      lappend connections ".$base\($base\)"
    }
    set channel [open $work/csd_wrapper_$corner.v w]
    puts $channel "module csd_wrapper ([join [dict keys $bits] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  csd u_csd ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    # Each output is timed against the clock of its own constraints.
    set output_delays {}
    foreach port $outputs {
      set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
      if {[llength $ends] > 0} {
        set clock [get_name [get_property [lindex $ends 0] endpoint_clock]]
        lappend output_delays "set_output_delay 0 -clock $clock \[get_ports [list $port]\]"
      }
    }

    # MODEL IN A WRAPPER
    # With ideal clocks the timer takes the model's clock tree paths off its arcs, as for a
    # chip before its tree is built, so the wrapper's clocks are propagated.
    set lines [list [list read_liberty $work/csd_$corner.lib] [list read_verilog $work/csd_wrapper_$corner.v] "link_design csd_wrapper"]
    foreach clock $clocks source $sources {
      lappend lines "create_clock -name $clock -period [dict get $periods $clock] \[get_ports $source\]"
    }
    lappend lines "set_propagated_clock \[all_clocks\]" "set_load $port_load \[all_outputs\]"
    lappend lines {*}$output_delays
    lappend lines [list proc port_figures [info args port_figures] [info body port_figures]]
    lappend lines [list set inputs $inputs] [list set outputs $outputs] [list set clocks $clocks]
    lappend lines "set channel \[open $work/wrapper_$corner.figures w\]"
    lappend lines {puts $channel [port_figures $inputs $outputs $clocks]} {close $channel}
    file delete $work/wrapper_$corner.figures
    run_tool sta wrapper_$corner [join $lines \n]
    set model [read_figures $work/wrapper_$corner.figures]

    # BLOCK
    # The block is timed in a session of its own from a copy of the constraints without
    # the port delays, because an input delay with a reference pin can be neither replaced
    # nor removed. write_timing_model leaves out derates and clock uncertainty, so the block
    # goes without them too.
    set channel [open $work/csd_func_$corner.sdc]
    set text [read $channel]
    close $channel
    if {[regsub -all -line {^set_(input|output)_delay .*$} $text {} text] == 0} {
      error "views: expected port delays in constraints/csd_func.sdc"
    }
    set channel [open $work/csd_func_${corner}_unported.sdc w]
    puts -nonewline $channel $text
    close $channel
    set lines [list "set_thread_count $threads"]
    foreach file [liberty_files $corner] {
      lappend lines [list read_liberty $file]
    }
    lappend lines [list read_db $database] [list read_spef $views/csd_$corner.spef]
    lappend lines "set_load $port_load \[all_outputs\]" "set ::clock_tree_built 1"
    lappend lines [list read_sdc $work/csd_func_${corner}_unported.sdc]
    lappend lines "unset_timing_derate" "set_clock_uncertainty -setup 0 \[all_clocks\]" "set_clock_uncertainty -hold 0 \[all_clocks\]"
    lappend lines {*}$output_delays
    lappend lines [list proc port_figures [info args port_figures] [info body port_figures]]
    lappend lines [list set inputs $inputs] [list set outputs $outputs] [list set clocks $clocks]
    lappend lines "set channel \[open $work/block_$corner.figures w\]"
    lappend lines {puts $channel [port_figures $inputs $outputs $clocks]} {close $channel}
    file delete $work/block_$corner.figures
    run_tool openroad block_$corner [join $lines \n]
    set block [read_figures $work/block_$corner.figures]

    # AGAINST THE BLOCK
    # rst_n is held to a max-delay bound that ignores clock latency, which no arc of the
    # model can carry. The model gives it a plain setup arc against clk, so it is listed and
    # not judged.
    set unjudged {rst_n}
    set tolerance 0.005 ;# ns
    set largest 0.0
    set where none
    set faults 0
    set channel [open $work/csd_${corner}_against_block.txt w]
    foreach key [lsort -unique [list {*}[dict keys $model] {*}[dict keys $block]]] {
      if {![dict exists $model $key] || ![dict exists $block $key]} {
        puts "views: [join $key] is timed only in the [expr {[dict exists $model $key] ? "model" : "block"}]"
        incr faults
        continue
      }
      set difference [expr {[dict get $model $key] - [dict get $block $key]}]
      puts $channel [format "%-40s %9.5f %9.5f %+8.2f ps" [join $key] [dict get $model $key] [dict get $block $key] [expr {$difference * 1000}]]
      if {[lindex $key 0] in $unjudged} {
        puts [format "views: %s not judged, model %.3f ns, block %.3f ns" [join $key] [dict get $model $key] [dict get $block $key]]
        continue
      }
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set where [join $key]
      }
    }
    close $channel
    puts [format "views: csd_%s.lib against the block, %d inputs and %d outputs, %d figures, largest difference %+.2f ps (%s)" \
      $corner [llength $inputs] [llength $outputs] [dict size $block] [expr {$largest * 1000}] $where]
    if {$faults > 0 || abs($largest) > $tolerance} {
      error "views: csd_$corner.lib differs from the block by [expr {$largest * 1000}] ps at $where, $faults figures on one side only"
    }
    publish $work/csd_$corner.lib
  }

  verilog {
    # NETLISTS
    # csd.v is for simulation, without fill, decap and antenna cells. csd_lvs.v keeps every
    # cell and the supply connections.
    file delete $views/csd.v $views/csd_lvs.v
    read_db $database
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $work/csd.v
    write_verilog -include_pwr_gnd $work/csd_lvs.v
    check_written $work/csd.v
    check_written $work/csd_lvs.v

    # READ BACK
    set all 0
    set logical 0
    foreach inst [[ord::get_db_block] getInsts] {
      incr all
      if {[[$inst getMaster] getName] ni $physical} {
        incr logical
      }
    }
    set libraries [join [lmap file [liberty_files $corner] {list read_liberty $file}] "\n"]
    set output [run_tool sta verilog [subst -nocommands {
      $libraries
      read_verilog $work/csd.v
      link_design csd
      puts "instances [llength [get_cells -hierarchical -filter is_hierarchical==0 *]]"
    }]]
    if {![regexp -line {^instances (\d+)$} $output -> linked] || $linked != $logical} {
      error "views: csd.v links [expr {[info exists linked] ? $linked : "no"}] instances for $logical in the database"
    }
    set channel [open $work/csd_lvs.v]
    set text [read $channel]
    close $channel
    set listed [regexp -all -line {^ +\S+ +\S+ +\(} $text]
    if {$listed != $all} {
      error "views: csd_lvs.v lists $listed instances for $all in the database"
    }
    if {![regexp -line {^ *inout VDD;} $text] || ![regexp -line {^ *inout VSS;} $text]} {
      error "views: csd_lvs.v has no supply ports"
    }
    puts "views: csd.v links $linked instances, csd_lvs.v lists $listed"
    publish $work/csd.v
    publish $work/csd_lvs.v
  }

  sdc {
    # CONSTRAINTS AFTER THE TREE
    file delete $views/csd_$mode.sdc
    read_corner $corner
    read_db $database
    read_parasitics $views/csd_$corner.spef
    set ::clock_tree_built 1
    read_constraints constraints/csd_$mode.sdc
    write_sdc -no_timestamp $work/csd_$mode.sdc
    check_written $work/csd_$mode.sdc
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]

    # READ BACK
    # A fresh session times the same database with the written file alone. Both slacks must
    # agree to the picosecond.
    set libraries [join [lmap file [liberty_files $corner] {list read_liberty $file}] "\n"]
    set output [run_tool openroad sdc_$mode [subst -nocommands {
      set_thread_count $threads
      $libraries
      read_db $database
      read_spef $views/csd_$corner.spef
      read_sdc $work/csd_$mode.sdc
      puts "slack [sta::worst_slack -max] [sta::worst_slack -min]"
    }]]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $output]
    if {$unmatched > 0} {
      error "views: $unmatched names in csd_$mode.sdc match nothing"
    }
    if {![regexp -line {^slack (\S+) (\S+)$} $output -> setup_again hold_again]
        || abs($setup_again - $setup) > 0.001 || abs($hold_again - $hold) > 0.001} {
      error "views: csd_$mode.sdc read back gives other slacks than the source constraints"
    }
    puts [format "views: csd_%s.sdc read back, setup WNS %.3f ns, hold WNS %.3f ns at %s in both sessions" \
      $mode $setup $hold $corner]
    publish $work/csd_$mode.sdc
  }
}
