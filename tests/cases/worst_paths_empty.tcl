# the result buffer drives no AXI port, so this path kind finds nothing
category result_to_axi {cells u_result_fifo.*} {ports s_axi_*}
