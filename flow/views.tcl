set_thread_count 4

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
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      error "views: csd.lef size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
    }
    if {[llength [$master getObstructions]] == 0} {
      error "views: csd.lef has no obstructions"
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
    puts "views: csd.lef read back, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
    publish $work/csd.lef
  }

  spef {
    # EXTRACTION
    # The platform's rules hold a single process corner (model 0), so every corner is
    # extracted from the same model and differs only in its Liberty.
    file delete $views/csd_$corner.spef
    read_db $database
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work/csd_$corner.spef
    check_written $work/csd_$corner.spef

    # NET COUNT
    set channel [open $work/csd_$corner.spef]
    set written [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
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
    # because write_timing_model adds the driving cell of the clock port to every arc.
    set channel [open constraints/csd_common.tcl]
    set text [read $channel]
    close $channel
    if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
      error "views: expected one set_driving_cell in constraints/csd_common.tcl"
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
      set_thread_count 4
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
