set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $core_input_delay $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs

set_output_delay {*}[at_mean_arrival clk] -max $core_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]
