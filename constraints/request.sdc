set request_inputs [get_ports {req_valid req_data[*] rst_n}]
set_input_delay {*}[at_mean_arrival clk] -max $core_input_delay $request_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $request_inputs

set_output_delay {*}[at_mean_arrival clk] -max $core_output_delay [get_ports req_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports req_ready]
