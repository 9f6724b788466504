source flow/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name $sram_names {
  read_lef $sram_dir/lef/$name.lef
}
read_verilog build/csd/1_synth.v
link_design csd
read_constraints constraints/csd_func.sdc

# ABC BUFFERS
remove_buffers

# SCAN FLOPS
set_dont_use {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
scan_replace
unset_dont_use {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# Every flop must now be a scan flop, with its enable on scan_en. Chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_sdfrbpq_1"} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfbbp|sdfrbpq_2)} $master]} {
    error "scan: [$inst getName] is still a $master"
  }
}
puts "scan: $scan_flops scan flops"

# TIE CELLS
# Synthesis leaves one tie cell for each constant, with thousands of pins. Its pins are
# shared out in groups of 8, the fanout limit, taken in name order so that a group stays
# within one register.
proc split_ties {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} {
      continue
    }
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getMTerm]
        set net [$iterm getNet]
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads [list [[$iterm getInst] getName] $iterm]
      }
    }
    set loads [lsort -dictionary -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set cell [odb::dbInst_create $block $master ${master_name}_$count]
      set group_net [odb::dbNet_create $block ${master_name}_net_$count]
      [$cell findITerm [$output getName]] connect $group_net
      foreach load [lrange $loads $first [expr {$first + 7}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr count
    }
    # A tie that drives ports (the scan outputs until the chains are stitched) keeps them.
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "scan: $count $master_name cells"
}
split_ties sg13g2_tiehi
split_ties sg13g2_tielo

write_db build/csd/2_scan.odb
