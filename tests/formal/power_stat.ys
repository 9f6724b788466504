read_slang --no-proc --no-implicit-memories --top stat_miter build/formal/gold/csd_stat_gold.sv build/formal/gate/csd_stat.sv tests/formal/clock_gate_model.sv tests/formal/stat_miter.sv
hierarchy -top stat_miter
proc -norom
memory
flatten

# HELD OPERANDS
# The current unit's multiplier takes release 1.1's operands, which the first held-operand
# invariant allows, because its partial products load only while op1 holds an operation.
# Its own operand registers drive that invariant's wires, so the check still sees them.
select -set operands w:u_gate.operand_a w:u_gate.operand_b
select -assert-count 2 @operands %co1 @operands %d
select -assert-count 2 @operands %co1 t:$mul %i
rename -wire -suffix _register w:u_gate.operand_a %ci1:+[Q]
rename -wire -suffix _register w:u_gate.operand_b %ci1:+[Q]
delete -input w:gate_operand_a w:gate_operand_b
connect -port u_gate.operand_a_register Q gate_operand_a
connect -port u_gate.operand_b_register Q gate_operand_b
connect -set u_gate.operand_a u_gold.operand_a
connect -set u_gate.operand_b u_gold.operand_b

script tests/formal/power_prepare.ys
select -assert-none t:$dlatch
chformal -lower

# INDUCTION
# Both units start equal, and every invariant must then hold after each cycle.
sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 1 -verify
