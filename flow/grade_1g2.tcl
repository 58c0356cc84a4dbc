# speed grade 1.2 GHz: what its layout sets apart from the release's settings

# setup repair at 833 ps took out the buffers of s_axi_wdata[15] and [19], which left those ports on logic
# (sign-off electrical check, port_buffers). Holding every port buffer out of repair missed setup on
# scan_out[11] by 47 ps, so only a port left on logic gets a buffer again, after the last repair
set restore_port_buffers 1

# a chain takes the registers of one clock gate before it steps to the next, since a step between two
# gated branches needed hold buffers at 2,829 of the 2,975 padded scan inputs of the bands' order
set scan_order groups

# 20.6% of the cells were SLVT, most of them where setup repair left slack, and SLVT cells gave 1.16 of the
# 1.35 mW of the standard cells' leakage at SS
set recover_power 100
# the recovery's last step was taken back whole at margins of 20 and 0 ps and kept at 5 ps
set recover_setup_margin 5

# targets of the recovered layout, held by the own checks
set slvt_limit_pct 20.6
set hold_buffer_limit 2989
set hold_buffer_area_limit 248
set scan_chain_limit 887
set scan_chain_spread_pct 1
set scan_end_reach 50
