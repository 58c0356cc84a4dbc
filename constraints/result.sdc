set_input_delay {*}[at_mean_arrival clk] -max $core_input_delay [get_ports res_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports res_ready]

set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $core_output_delay $result_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $result_outputs
