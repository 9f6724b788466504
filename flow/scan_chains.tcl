# SCAN CHAINS
# Seven chains on clk and one on hclk (scan_in[7] to scan_out[7]), ordered by location
# along horizontal bands. A synchronizer's first stage never ends a chain, since its Q
# would then also drive scan_out. The wrappers name that stage stage1, and a flop fed
# straight from the other clock, a port or a tie cell is taken as one too. Timing-driven
# placement may already have sized a scan flop up to sg13g2_sdfrbpq_2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 37.8

set domain {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
      dict set domain $inst $clock
    }
  }
}

proc first_stage {inst domain} {
  if {[string match {*.stage1$*} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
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

proc band_order {insts band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $dbu / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set main_flops {}
set bus_flops {}
dict for {inst clock} $domain {
  if {$clock eq "clk"} {
    lappend main_flops $inst
  } else {
    lappend bus_flops $inst
  }
}
set main_flops [band_order $main_flops $band_height]
set bus_flops [band_order $bus_flops $band_height]

set chains {}
set main_count [llength $main_flops]
for {set index 0} {$index < 7} {incr index} {
  set first [expr {$index * $main_count / 7}]
  set last [expr {($index + 1) * $main_count / 7 - 1}]
  lappend chains [lrange $main_flops $first $last]
}
lappend chains $bus_flops

set chained [expr {[llength $main_flops] + [llength $bus_flops]}]
set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    incr scan_total
  }
}
if {$chained != $scan_total} {
  error "scan: $chained of $scan_total scan flops are clocked by clk or hclk"
}

set index 0
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [first_stage [lindex $chain $end] $domain]} {
    incr end -1
  }
  if {[first_stage [lindex $chain $end] $domain]} {
    error "scan: chain $index holds only synchronizer first stages"
  }
  set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

  set input_port [$block findBTerm scan_in\[$index\]]
  set net [$input_port getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  # The scan output's tie cell goes with its old net.
  set output_port [$block findBTerm scan_out\[$index\]]
  set old_net [$output_port getNet]
  $output_port disconnect
  $output_port connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan: chain $index on [dict get $domain [lindex $chain 0]], [llength $chain] flops"
  incr index
}
