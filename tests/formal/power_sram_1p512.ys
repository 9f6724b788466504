# RELEASE 1.1
read_slang --no-proc --no-implicit-memories --top csd_sram_1p512 build/formal/gold/csd_sram_1p512.sv tests/formal/sram_macros.sv tests/formal/clock_gate_model.sv
hierarchy -top csd_sram_1p512
proc -norom
memory
flatten
script tests/formal/power_prepare.ys
rename -top gold
design -stash gold

# GATED CAPTURE
read_slang --no-proc --no-implicit-memories --top csd_sram_1p512 build/formal/gate/csd_sram_1p512.sv tests/formal/sram_macros.sv tests/formal/clock_gate_model.sv
hierarchy -top csd_sram_1p512
proc -norom
memory
flatten
script tests/formal/power_prepare.ys

# functional mode
delete -port w:scan_en
connect -set scan_en 1'b0

rename -top gate

# EQUIVALENCE
# Both copies share the macro, whose outputs are left free.
design -copy-from gold -as gold gold
select -assert-none t:$dlatch
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2 -ignore-unknown-cells
equiv_induct -seq 2 -ignore-unknown-cells
equiv_status -assert
