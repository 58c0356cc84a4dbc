set clk_period 10000
set aclk_period 10000

set core_input_delay 3000
set core_output_delay 3000
set axi_input_delay 3000
set axi_output_delay 3000

set here [file dirname [info script]]
source $here/clocks.sdc
source $here/design.sdc

# scan_en is not held here: shift mode times its network from the port to every flop's SE pin and every
# clock gate's TE pin with the shift budget, and times the functional paths at the shift clock too

source /opt/signoff/sdc.tcl
source $here/request.sdc
source $here/result.sdc
source $here/axi.sdc
source $here/scan.sdc
