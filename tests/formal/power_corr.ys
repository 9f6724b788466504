# RELEASE 1.1
read_slang --no-proc --no-implicit-memories --top csd_corr build/formal/gold/csd_corr.sv tests/formal/clock_gate_model.sv
hierarchy -top csd_corr
proc -norom
memory
flatten
script tests/formal/power_prepare.ys

# functional mode
delete -port w:scan_en
connect -set scan_en 1'b0

rename -top gold
design -stash gold

# GATED GROUPS
read_slang --no-proc --no-implicit-memories --top csd_corr build/formal/gate/csd_corr.sv tests/formal/clock_gate_model.sv
hierarchy -top csd_corr
proc -norom
memory
flatten
script tests/formal/power_prepare.ys

# functional mode
delete -port w:scan_en
connect -set scan_en 1'b0

rename -top gate

# EQUIVALENCE
design -copy-from gold -as gold gold
select -assert-none t:$dlatch
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
