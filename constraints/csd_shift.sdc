# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# MODE
# Shift: every flop takes SI, clock gates are open and test_mode hands both resets to the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released for the whole shift, so no reset arc is live in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

source constraints/csd_common.tcl
source /opt/signoff/sdc.tcl

# CLK PORTS
set main [at_mean_arrival clk]
set quarter [expr {0.25 * [get_property [get_clocks clk] period]}]
set main_inputs [get_ports {mf_valid mf_data[*] mf_last cm_valid cm_data[*] cm_last res_ready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_outputs [get_ports {mf_ready cm_ready res_valid res_data[*] res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main -max $quarter $main_inputs
set_input_delay {*}$main -min 0.0 $main_inputs
set_output_delay {*}$main -max $quarter $main_outputs
set_output_delay {*}$main -min 0.0 $main_outputs

# HCLK PORTS
set bus [at_mean_arrival hclk]
set quarter [expr {0.25 * [get_property [get_clocks hclk] period]}]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[7]}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[7]}]
set_input_delay {*}$bus -max $quarter $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max $quarter $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs
