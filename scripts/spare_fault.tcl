read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The SCD pin that a scan net reaches, through hold buffers.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      set found [scan_next [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# SPARE FLOP
# The first general spare flop of a clk cluster leaves its chain, and its neighbours join.
set spare ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {[regexp {^(u_select/|[a-z0-9_]+\.)spare_\d+_sdfrbpq_\d+_\d+$} $name] && ![string match u_regs.* $name]} {
    set spare [$block findInst $name]
    break
  }
}
if {$spare eq ""} {
  error "fault: no general spare flop on clk"
}
set scan_input [[$spare findITerm SCD] getNet]
set output [[$spare findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $spare} {
    $iterm disconnect
    $iterm connect $scan_input
  }
}
foreach bterm [$output getBTerms] {
  $bterm disconnect
  $bterm connect $scan_input
}

# HCLK CHAIN
# It goes in after the first flop past the middle of the hclk chain whose Q feeds the next
# SCD without a buffer.
set chain {}
set net [[$block findBTerm scan_in\[7\]] getNet]
while {[set next [scan_next $net]] ne ""} {
  lappend chain [$next getInst]
  set net [[[$next getInst] findITerm Q] getNet]
}
set before ""
foreach flop [lrange $chain [expr {[llength $chain] / 2}] end] {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set before $flop
      set after $iterm
      break
    }
  }
  if {$before ne ""} {
    break
  }
}
if {$before eq ""} {
  error "fault: no flop of the hclk chain drives the next SCD directly"
}
$after disconnect
$after connect $output
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect [[$before findITerm Q] getNet]
puts "fault: [$spare getName] on [[[$spare findITerm CLK] getNet] getName] moved into the hclk chain between\
  [$before getName] and [[$after getInst] getName]"
write_db $::env(FAULT_DB)
