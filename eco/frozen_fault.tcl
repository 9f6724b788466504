# FAULT
# One standard cell outside u_select moves by one site, in a copy of the final database.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match u_select/* [$inst getName]] && ![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
puts "fault: [$inst getName] moved from ($x, $y) to ([lindex [$inst getLocation] 0], $y)"
write_db $::env(FAULT_DB)
