# FAULT
# The data input of one statistic-unit register moves to the data net of another, in a copy
# of the final database.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_stat.* $name] && ![string match *spare_* $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set moved [lindex $registers 0]
set input [$moved findITerm D]
set old_net [$input getNet]
foreach inst [lrange $registers 1 end] {
  set new_net [[$inst findITerm D] getNet]
  if {$new_net ne "NULL" && $new_net ne $old_net} {
    break
  }
}
if {$new_net eq $old_net} {
  error "fault: every register of u_stat shares one data net"
}
$input disconnect
$input connect $new_net
puts "fault: [$moved getName]/D moved from [$old_net getName] to [$new_net getName], the data net of [$inst getName]"
write_db $::env(FAULT_DB)
