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
# Every flop has a reset pin, so each one without a reset takes a tie cell. They are
# split here, ahead of the floorplan, so that the core is sized with them.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO

write_db build/csd/2_scan.odb
