# speed grade 1.2 GHz: what its layout sets apart from the release's settings

# setup repair at 833 ps took out the buffers of s_axi_wdata[15] and [19], which left those ports on logic
# (sign-off electrical check, port_buffers). Holding every port buffer out of repair missed setup on
# scan_out[11] by 47 ps, so only a port left on logic gets a buffer again, after the last repair
set restore_port_buffers 1

# a chain takes the registers of one clock gate before it steps to the next, since a step between two
# gated branches needed hold buffers at 2,829 of the 2,975 padded scan inputs of the bands' order
set scan_order groups

# on the grouped chains the tree builder spent 642 more buffers on the data paths (1,455 against 813 on the
# clk tree) for 0.66 mW more clock power, so the grade's tree is built without them. That tree reaches the
# session memories from trunk nets, so a feed beyond 20 um gets its repeater, which keeps the trunk's slew
# under 100 ps, and its scan_en branch into the AXI registers met hold by 2 ps less after routing than
# before, so shift mode is repaired to a 12 ps hold margin
set clock_tree_timing 0
# built without the data paths, the aclk tree can come out ahead of clk at the registers (release 1.1's
# timing-driven trees had it 34 ps behind), and the crossings from aclk to clk then need up to 1,600 hold buffers
set clock_balance {aclk clk}
# the result FIFO's gated trees drive up to 90 um of wire from one buffer, which the placement estimate reads
# low. On the global routes a tree pin reads 0.98 to 1.33 times its extracted slew at SS, and pins at 85 ps or
# below there stay under 75 ps extracted, so the drivers of tree nets above 85 ps are sized up
set clock_driver_slew 85
set memory_clock_reach 20
set shift_hold_margin 12
# under the 100 ps limit the scan_en tree left repair at 90 ps and reached 104 ps at two clock gates'
# SE pins after detailed routing, so its repair keeps the margin that the other nets have
set shift_slew_margin 10
# with aclk held back to clk, the scan_en ends of the AXI registers (aclk) met 12 ps at global routing and
# missed by up to 11.6 ps at sign-off after detailed routing, so those ends get a margin of their own
set scan_enable_hold_margin 36

# 20.6% of the cells were SLVT, most of them where setup repair left slack, and SLVT cells gave 1.16 of the
# 1.35 mW of the standard cells' leakage at SS
set threshold_recovery 1

# targets of the recovered layout, held by the own checks
set slvt_limit_pct 20.6
set hold_buffer_limit 2989
set hold_buffer_area_limit 248
set scan_chain_limit 887
set scan_chain_spread_pct 1
set scan_end_reach 50

# spare cells, so that a late change can be made in metal only. A group of one mix of LVT gates, with no flop,
# inputs tied low and outputs open, stands at the centre of the logic of every 30 um square with rows, and two
# where the cells fill more than half of the rows; every register then lies within spare_reach of a group
set spare_pitch 30
set spare_dense 0.5
set spare_min_rows 0.15
set spare_mix {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_reach 40
set spare_share_min 1
set spare_share_max 2
