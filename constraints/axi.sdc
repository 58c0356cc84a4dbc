set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}[at_mean_arrival aclk] -max $axi_input_delay $axi_inputs
set_input_delay {*}[at_mean_arrival aclk] -min 0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}[at_mean_arrival aclk] -max $axi_output_delay $axi_outputs
set_output_delay {*}[at_mean_arrival aclk] -min 0 $axi_outputs
