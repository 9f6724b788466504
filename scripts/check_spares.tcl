read_db $::env(CHECK_DB)
source flow/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: $::env(CHECK_DB)"

set failures 0
proc check {name passed detail} {
  global failures
  puts [format "spares: %-52s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

proc first {items} {
  return [expr {[llength $items] == 0 ? "" : "(first: [lindex $items 0])"}]
}

proc short {master} {
  return [string range $master 7 end]
}

# Counts by master, in the order of the mix given.
proc mix_of {insts order} {
  set counts {}
  foreach {master count} $order {
    dict set counts $master 0
  }
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

proc mix_text {counts} {
  return [join [lmap {master count} $counts {format "%d %s" $count [short $master]}] ", "]
}

proc members {table prefix} {
  return [expr {[dict exists $table $prefix] ? [dict get $table $prefix] : {}}]
}

proc same_mix {counts mix} {
  return [expr {[lsort -stride 2 -index 0 $counts] eq [lsort -stride 2 -index 0 $mix]}]
}

# SETS
# Clusters by prefix: the change order's copy and select sets, the taps, and the general
# clusters <unit>.spare_NN or u_select/spare_NN. Tie cells carry their cluster's prefix.
set tap_count 40 ;# entry_value[31:8] and entry_write[15:0]
set cells {}
set ties {}
set kind {}
set unknown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *spare_* $name]} {
    continue
  }
  if {[regexp {^u_select/spare_tap_\d+$} $name]} {
    set prefix u_select/spare_tap
    dict set kind $prefix tap
  } elseif {[regexp {^(u_select/spare_(copy|select))_(.+)$} $name -> prefix set rest]} {
    dict set kind $prefix $set
  } elseif {[regexp {^((u_select/|[a-z0-9_]+\.)spare_\d+)_(.+)$} $name -> prefix unit rest]} {
    dict set kind $prefix general
  } else {
    lappend unknown $name
    continue
  }
  if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
    dict lappend ties $prefix $inst
  } else {
    dict lappend cells $prefix $inst
  }
}
check "spare names" [expr {[llength $unknown] == 0}] \
  "([dict size $kind] clusters, [llength $unknown] cells of no set) [first $unknown]"

set general {}
dict for {prefix set} $kind {
  if {$set eq "general"} {
    lappend general $prefix
  }
}
foreach {set mix} [list copy $spare_copy_mix select $spare_select_mix tap [list $spare_tap_master $tap_count]] {
  set prefix u_select/spare_$set
  set insts [members $cells $prefix]
  set counts [mix_of $insts $mix]
  check "change-order $set set as in flow/spares.tcl" [same_mix $counts $mix] "([llength $insts] cells: [mix_text $counts])"
}
set odd {}
foreach prefix $general {
  set counts [mix_of [members $cells $prefix] $spare_general_mix]
  if {![same_mix $counts $spare_general_mix]} {
    lappend odd "$prefix has [mix_text $counts]"
  }
}
check "general clusters as spare_general_mix" [expr {[llength $general] > 0 && [llength $odd] == 0}] \
  "([llength $general] clusters, [llength $odd] differ) [first $odd]"

# TIES
# A flop's reset is held on tiehi, every other logic input on tielo of its own cluster. The
# diode's pin stays open.
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set driver [[$net getFirstOutput] getInst]
  return [list [$driver getName] [[$driver getMaster] getName]]
}

set inputs 0
set bad {}
dict for {prefix insts} $cells {
  if {[dict get $kind $prefix] eq "tap"} {
    continue
  }
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in {CLK SCE SCD}} {
        continue
      }
      if {[string match sg13g2_antenna* $master]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend bad "[$inst getName]/$pin on [[$iterm getNet] getName]"
        }
        continue
      }
      incr inputs
      set value [expr {$pin eq "RESET_B" ? "hi" : "lo"}]
      lassign [tie_of $iterm] tie tie_master
      if {![string match ${prefix}_tie${value}_* $tie] || $tie_master ne "sg13g2_tie$value"} {
        lappend bad "[$inst getName]/$pin on [expr {$tie eq "" ? "no driver" : $tie}], not a tie$value of $prefix"
      }
    }
  }
}
check "spare inputs on ties of their own cluster" [expr {$inputs > 0 && [llength $bad] == 0}] \
  "($inputs inputs, [llength $bad] elsewhere) [first $bad]"

set largest 0
set largest_net ""
set tie_count 0
dict for {prefix insts} $ties {
  foreach inst $insts {
    incr tie_count
    set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [spare_loads $net]}]
    if {$loads > $largest} {
      set largest $loads
      set largest_net [$net getName]
    }
  }
}
check "tie nets at most 8 loads" [expr {$tie_count > 0 && $largest <= 8}] "($tie_count ties, largest $largest, $largest_net)"

# Loads of a net, through the buffers that placement and hold repair put on it.
proc reach {net} {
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
    set inst [$iterm getInst]
    if {[spare_is_buffer $inst] && ![string match *spare_* [$inst getName]]} {
      set found [concat $found [reach [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_load {load} {
  if {[string match *dbBTerm* $load]} {
    return [string match scan_out* [$load getName]]
  }
  return [expr {[[$load getMTerm] getName] eq "SCD" || [string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]}]
}

# A flop's Q may only carry on its scan chain.
set outputs 0
set bad {}
dict for {prefix insts} $cells {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {[spare_is_flop $inst]} {
        set stray [lsearch -all -inline -not [lmap load [reach $net] {scan_load $load}] 1]
        set open [expr {[llength $stray] == 0}]
      } else {
        set open [expr {$net eq "NULL" || [spare_loads $net] == 0}]
      }
      if {!$open} {
        lappend bad "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
}
check "spare outputs open, flops only on their chain" [expr {$outputs > 0 && [llength $bad] == 0}] \
  "($outputs outputs, [llength $bad] connected) [first $bad]"

# Each tap sits on one entry_value bit or entry_write enable of the statistic unit, found
# from the entry registers' D and the entry clock gates' GATE pins on its buffer tree.
proc tapped_signal {net} {
  set signals {}
  foreach tree_net [spare_tree $net] {
    foreach iterm [$tree_net getITerms] {
      set name [[$iterm getInst] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [regexp {^u_stat\.g_energy\\?\[\d+\\?\]\.word\\?\[(\d+)\\?\]\$_DFF_P_$} $name -> bit]} {
        dict set signals entry_value\[$bit\] 1
      } elseif {$pin eq "GATE" && [regexp {^u_stat\.g_energy\\?\[(\d+)\\?\]\.u_gate\.u_cell$} $name -> entry]} {
        dict set signals entry_write\[$entry\] 1
      }
    }
  }
  return [dict keys $signals]
}

set expected {}
for {set bit 8} {$bit < 32} {incr bit} {
  dict set expected entry_value\[$bit\] 0
}
for {set entry 0} {$entry < 16} {incr entry} {
  dict set expected entry_write\[$entry\] 0
}
set bad {}
set taps [members $cells u_select/spare_tap]
foreach tap $taps {
  set input [$tap findITerm A]
  set net [$input getNet]
  set signals [expr {$net eq "NULL" ? {} : [tapped_signal $net]}]
  if {[llength $signals] != 1 || ![dict exists $expected [lindex $signals 0]]} {
    lappend bad "[$tap getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}] ([llength $signals] signals)"
    continue
  }
  dict incr expected [lindex $signals 0]
}
set missing [dict keys [dict filter $expected value 0]]
set doubled [dict keys [dict filter $expected script {signal count} {expr {$count > 1}}]]
check "tap inputs on statistic-unit nets" [expr {[llength $taps] > 0 && [llength $bad] + [llength $missing] + [llength $doubled] == 0}] \
  "([llength $taps] taps, [llength $bad] off a statistic net, [llength $missing] signals untapped, [llength $doubled] tapped twice) [first [concat $bad $missing $doubled]]"

# CLOCK SOURCES
# A clock pin's net, followed up through the tree's buffers and clock gates to its port.
set sources {}
proc clock_source {net} {
  global sources
  set path {}
  set gates {}
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} {
      set root open
      break
    }
    if {[dict exists $sources $net]} {
      lassign [dict get $sources $net] root upper
      set gates [concat $gates $upper]
      break
    }
    lappend path $net $gates
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root undriven
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[spare_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
    }
  }
  foreach {visited before} $path {
    dict set sources $visited [list $root [lrange $gates [llength $before] end]]
  }
  return [list $root $gates]
}

# SCAN CHAINS
# scan_in[0..6] on clk, scan_in[7] on hclk. A chain's clock is that of most of its flops.
set chain_of {}
set chain_clocks {}
set chained 0
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set clocks {}
  while {$net ne "NULL"} {
    set next ""
    foreach load [reach $net] {
      if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || [dict exists $chain_of $next]} {
      break
    }
    dict set chain_of $next $index
    dict incr clocks [lindex [clock_source [[$next findITerm CLK] getNet]] 0]
    incr chained
    set net [[$next findITerm Q] getNet]
  }
  dict set chain_clocks $index $clocks
}
set chain_text [join [lmap {index clocks} $chain_clocks {format "%d: %s" $index [join $clocks " "]}] ", "]
puts "spares: scan chains by clock, $chain_text"

# SPARE FLOPS
# Clusters named after the register unit are clocked by hclk, all others by clk, and the
# clock must reach its port through buffers only.
set flops {}
dict for {prefix insts} $cells {
  set domain [expr {[string match u_regs.* $prefix] ? "hclk" : "clk"}]
  foreach inst $insts {
    if {[spare_is_flop $inst]} {
      lappend flops [list $inst $domain]
    }
  }
}

set held {}
set clocked {}
set unclocked {}
set enabled 0
set disabled {}
set misplaced {}
foreach item $flops {
  lassign $item inst domain
  set name [$inst getName]
  if {[lindex [tie_of [$inst findITerm RESET_B]] 1] ne "sg13g2_tiehi" || [lindex [tie_of [$inst findITerm D]] 1] ne "sg13g2_tielo"} {
    lappend held $name
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] root gates
  if {$root eq $domain && [llength $gates] == 0} {
    dict incr clocked $root
  } else {
    lappend unclocked "$name on $root[expr {[llength $gates] ? " through [lindex $gates 0]" : ""}], expected $domain without a gate"
  }
  set enable [lindex [clock_source [[$inst findITerm SCE] getNet]] 0]
  if {$enable eq "scan_en"} {
    incr enabled
  } else {
    lappend disabled "$name on $enable"
  }

  if {![dict exists $chain_of $inst]} {
    lappend misplaced [list $name "$name on $root is in no chain"]
    continue
  }
  set index [dict get $chain_of $inst]
  set clocks [dict get $chain_clocks $index]
  lassign [lsort -stride 2 -index 1 -integer -decreasing $clocks] chain_clock number
  if {$root ne $chain_clock || $chain_clock ne [expr {$index == 7 ? "hclk" : "clk"}]} {
    set total [tcl::mathop::+ {*}[dict values $clocks]]
    lappend misplaced [list $name "$name on $root, in chain $index (scan_in\[$index\]) of $chain_clock ($number of $total flops on $chain_clock)"]
  }
}
set count [llength $flops]
check "spare flop resets on tiehi, data on tielo" [expr {$count > 0 && [llength $held] == 0}] \
  "($count flops, [llength $held] not) [first $held]"
check "spare flop clocks ungated, hclk for u_regs, clk else" [expr {$count > 0 && [llength $unclocked] == 0}] \
  "([join [concat [lmap {clock number} $clocked {format "%d on %s" $number $clock}] [list "[llength $unclocked] wrong"]] ", "]) [first $unclocked]"
check "spare flop scan enables on scan_en" [expr {$count > 0 && [llength $disabled] == 0}] \
  "($enabled flops, [llength $disabled] not) [first $disabled]"
check "spare flops in scan chains of their own clock" [expr {$count > 0 && [llength $misplaced] == 0}] \
  "($chained flops in 8 chains, [llength $misplaced] spares misplaced)"
foreach item $misplaced {
  lassign $item name detail
  check "chain of $name" 0 $detail
}

# U_SELECT LEAVES
# Once the tree is built, a leaf that clocks a spare flop of u_select keeps within the fanout
# limit of 8.
set leaves {}
foreach item $flops {
  set inst [lindex $item 0]
  set net [[$inst findITerm CLK] getNet]
  if {[string match u_select/* [$inst getName]] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
    dict set leaves [$net getName] [spare_loads $net]
  }
}
if {[dict size $leaves] == 0} {
  puts "spares: u_select spare flops are on the clock ports' nets, leaves not judged before the tree"
} else {
  lassign [lsort -stride 2 -index 1 -integer -decreasing $leaves] largest_net largest
  check "u_select spare flop leaves at most 8 sinks" [expr {$largest <= 8}] "([dict size $leaves] leaves, largest $largest, $largest_net)"
}

# TAP DISTANCE
set farthest 0.0
set farthest_tap ""
foreach tap $taps {
  set net [[$tap findITerm A] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$tap getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance >= $farthest} {
    set farthest $distance
    set farthest_tap "[$tap getName] from [$driver getName]"
  }
}
check "taps within 20 um of their drivers" [expr {[llength $taps] > 0 && $farthest <= 20.0}] \
  [format "(farthest %.1f um, %s)" $farthest $farthest_tap]

# GENERAL CLUSTER REACH
# The lattice puts every point of the core within 150 um of a lattice point. A cluster is
# laid in a 20 um window at its point, so its centre may stand up to 10 um from it.
set reach_limit 160.0
set centres {}
foreach prefix $general {
  set sum_x 0.0
  set sum_y 0.0
  set insts [concat [members $cells $prefix] [members $ties $prefix]]
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list $prefix [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set farthest 0.0
set farthest_cell ""
set counted 0
set beyond 0
set limit_square [expr {($reach_limit * $dbu) ** 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]] || [string match *spare_* [$inst getName]]} {
    continue
  }
  incr counted
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e18
  set nearest_prefix none
  foreach centre $centres {
    lassign $centre prefix centre_x centre_y
    set square [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
    if {$square < $nearest} {
      set nearest $square
      set nearest_prefix $prefix
    }
  }
  if {$nearest > $limit_square} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [format "%s at (%.1f, %.1f), nearest %s" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $nearest_prefix]
  }
}
set farthest [expr {sqrt($farthest) / $dbu}]
check [format "cells within %.0f um of a general cluster" $reach_limit] [expr {[llength $centres] > 0 && $farthest <= $reach_limit}] \
  [format "(%d cells, %d beyond, farthest %.1f um, %s)" $counted $beyond $farthest $farthest_cell]

# SUMMARY
proc tie_text {prefixes} {
  global ties
  set insts {}
  foreach prefix $prefixes {
    lappend insts {*}[members $ties $prefix]
  }
  return "[llength $insts] ties ([mix_text [mix_of $insts {sg13g2_tielo 0 sg13g2_tiehi 0}]])"
}
foreach {set mix} [list copy $spare_copy_mix select $spare_select_mix] {
  set prefix u_select/spare_$set
  set insts [members $cells $prefix]
  if {[llength $insts] > 0} {
    puts "spares: $set set, [llength $insts] cells: [mix_text [mix_of $insts $mix]], [tie_text $prefix]"
  }
}
puts "spares: tap set, [llength $taps] cells: [mix_text [mix_of $taps [list $spare_tap_master 0]]]"
set units {}
set insts {}
foreach prefix $general {
  dict incr units [lindex [split $prefix "./"] 0]
  lappend insts {*}[members $cells $prefix]
}
puts "spares: general set, [llength $general] clusters ([join [lmap {unit number} $units {format "%s %d" $unit $number}] ", "]),\
  [llength $insts] cells: [mix_text [mix_of $insts $spare_general_mix]], [tie_text $general]"

if {$failures > 0} {
  puts "spares: FAIL ($failures)"
  exit 1
}
puts "spares: PASS"
