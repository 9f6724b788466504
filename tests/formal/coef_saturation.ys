read_verilog -sv tests/formal/coef_saturation.sv
prep -top coef_saturation_miter
flatten
sat -prove equal 1 -set any_product 1 -verify
