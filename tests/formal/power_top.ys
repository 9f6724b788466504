# RELEASE 1.1
# The top level with its memory wrappers, the units as black boxes.
read_slang --no-proc --keep-hierarchy --no-implicit-memories --top csd build/formal/gold/csd.sv build/formal/gold/csd_sram_2p512.sv build/formal/gold/csd_sram_2p256.sv build/formal/gold/csd_sram_1p512.sv build/formal/gold/csd_loader.sv build/formal/gold/csd_lane.sv build/formal/gold/csd_corr.sv build/formal/gold/csd_stat.sv build/formal/gold/csd_select.sv build/formal/gold/csd_result.sv build/formal/gold/csd_regs.sv build/formal/gold/csd_sync.sv build/formal/gold/csd_reset_sync.sv tests/formal/sram_macros.sv tests/formal/clock_gate_model.sv
blackbox csd_loader$* csd_lane$* csd_corr$* csd_stat$* csd_select$* csd_result$* csd_regs$*
hierarchy -top csd
proc -norom
memory
flatten
script tests/formal/power_prepare.ys

# functional mode
delete -port w:scan_en
connect -set scan_en 1'b0

rename -top gold
design -stash gold

# POWER CHANGES
read_slang --no-proc --keep-hierarchy --no-implicit-memories --top csd build/formal/gate/csd.sv build/formal/gate/csd_sram_2p512.sv build/formal/gate/csd_sram_2p256.sv build/formal/gate/csd_sram_1p512.sv build/formal/gate/csd_loader.sv build/formal/gate/csd_lane.sv build/formal/gate/csd_corr.sv build/formal/gate/csd_stat.sv build/formal/gate/csd_select.sv build/formal/gate/csd_result.sv build/formal/gate/csd_regs.sv build/formal/gate/csd_sync.sv build/formal/gate/csd_reset_sync.sv tests/formal/sram_macros.sv tests/formal/clock_gate_model.sv
blackbox csd_loader$* csd_lane$* csd_corr$* csd_stat$* csd_select$* csd_result$* csd_regs$*
hierarchy -top csd
proc -norom
memory
flatten
script tests/formal/power_prepare.ys

# functional mode
delete -port w:scan_en
connect -set scan_en 1'b0

rename -top gate

# EQUIVALENCE
# Units and macros are shared by both copies, with their outputs left free.
design -copy-from gold -as gold gold
select -assert-none t:$dlatch
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2 -ignore-unknown-cells
equiv_induct -seq 2 -ignore-unknown-cells
equiv_status -assert
