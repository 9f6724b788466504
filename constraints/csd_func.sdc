# CLOCKS
create_clock -name clk -period 8.138 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]

# MODE
# Scan off, so flops take D and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/csd_common.tcl
source /opt/signoff/sdc.tcl

# STREAM PORTS (clk)
set main [at_mean_arrival clk]
set stream_inputs [get_ports {mf_valid mf_data[*] mf_last cm_valid cm_data[*] cm_last res_ready}]
set stream_outputs [get_ports {mf_ready cm_ready res_valid res_data[*] res_last}]
set_input_delay {*}$main -max 3.3 $stream_inputs
set_input_delay {*}$main -min 0.0 $stream_inputs
set_output_delay {*}$main -max 3.7 $stream_outputs
set_output_delay {*}$main -min 0.0 $stream_outputs

# AHB-LITE PORTS (hclk)
# hresetn is released on an hclk edge by the AHB rule and is used directly in this domain.
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$bus -max 5.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 5.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# MAIN RESET AND SCAN PORTS (clk)
set quarter [expr {0.25 * [get_property [get_clocks clk] period]}]
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main -max $quarter $test_inputs
set_input_delay {*}$main -min 0.0 $test_inputs
set_output_delay {*}$main -max $quarter $test_outputs
set_output_delay {*}$main -min 0.0 $test_outputs

# SCAN CHAIN 7 (hclk)
set quarter [expr {0.25 * [get_property [get_clocks hclk] period]}]
set_input_delay {*}$bus -max $quarter [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max $quarter [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS MAIN RESET
# rst_n reaches only reset synchronizers here, on their clear pins or their first stage.
# It is asynchronous to clk, so it keeps the crossing bound and no hold or removal check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
