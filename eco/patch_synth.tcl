# PATCHED SELECTION CONTROLLER
# The patched RTL is read as the base synthesis reads it, with the memories as black boxes,
# and only u_select is kept.
set module {csd_select$csd.u_select}
yosys read_liberty -lib $::env(LIBERTY)
set blackboxes {}
foreach liberty $::env(MACRO_LIBERTY) {
  yosys read_liberty -lib $liberty
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} [read [open $liberty]] -> name
  lappend blackboxes --blackboxed-module $name
}
yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top csd {*}$blackboxes {*}$::env(PATCH_RTL)
yosys hierarchy -top $module
yosys synth -top $module -run :fine

# The nets that the RTL keeps end the frozen logic, so they become inputs and the logic
# before them goes.
yosys expose -input a:keep
yosys synth -top $module -run fine: -noabc
yosys rename -wire
yosys opt -purge

# MAPPING
# Flops as in the base synthesis. The gates are mapped for the fewest cells, because the
# change order counts cells: ABC sees every cell at an area of 1, in a run-time copy of the
# Liberty file.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty $::env(LIBERTY) {*}$dont_use
yosys opt

set channel [open $::env(LIBERTY)]
regsub -all -line {^(\s*)area\s*:\s*[0-9.]+\s*;} [read $channel] {\1area : 1;} unit
close $channel
set channel [open $::env(PATCH_UNIT_LIBERTY) w]
puts -nonewline $channel $unit
close $channel
yosys abc -liberty $::env(PATCH_UNIT_LIBERTY) -script "+strash;&get -n;&nf -a;&put;topo" {*}$dont_use
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X
yosys check -assert -mapped
yosys write_verilog -noattr $::env(PATCH_OUT)
yosys stat -liberty $::env(LIBERTY)
