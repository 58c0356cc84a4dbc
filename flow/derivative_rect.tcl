# the derivative in a 351 x 337 um rectangle: what its layout sets apart from the release's settings.
# It is laid out from revision 1's patched copy under stepping B0's constraints (909 ps, 10 ps hold
# uncertainty, 100 ps transition), as the speed grade was under its own, so it takes the grade's lessons
# where the grade learnt them from those figures

# outline: die and core are rectangles, with no notch. The pins keep the places they have on the L,
# whose bounding rectangle is 468 um wide (specification, section Derivative in a rectangular outline)
set outline rectangle
set die_width 351.0
set pin_outline_width 468.0
# the encapsulation row: two pairs along the south edge at its east end, pins facing the pair's channel
set encap_pair_channel 12.0

# pins on the L's stretches, as the floorplan check holds them: group, edge, from and to (um along the edge)
set pin_stretches {request west 115.0 166.8 result east 115.0 334.3 axi south 2.7 114.3 scan west 2.7 112.4 clock north 277.0 281.2}

# an input port that repair leaves on logic gets its buffer again after the last repair (speed grade)
set restore_port_buffers 1

# chains take the registers of one clock gate before they step to the next, which at 10 ps of hold
# uncertainty needed far fewer hold buffers than the bands' order (speed grade)
set scan_order groups
set scan_chain_spread_pct 1

# the tree is built without the data paths, aclk is held back to clk at the registers, the memories'
# feeds beyond 20 um get a repeater, and shift mode and the scan_en ends keep the grade's margins
set clock_tree_timing 0
set clock_balance {aclk clk}
# the aclk tree, short in the south-west corner, came out 77 ps ahead of clk and was still 48 ps ahead
# behind the grade's three balance buffers
set clock_balance_buffers 8
set memory_clock_reach 20
# the rectangle's tree feeds all eight session memories from one trunk net, whose BUFx12f then drove
# nine BUFx12f inputs 78 um away at 92 ps of slew (own clock slew check, SS), and 84 ps as a BUFx24
set memory_feed_buffer BUFx12f_ASAP7_75t_L
set shift_hold_margin 12
set scan_enable_hold_margin 36

# SLVT cells whose paths keep 20 ps at SS go to LVT after the last setup repair
set threshold_recovery 1

# spare cells as in the speed grade's base: one group of the mix at the centre of the logic of every
# 30 um square with rows, two where the cells fill more than half of the rows
set spare_pitch 30
set spare_dense 0.5
set spare_min_rows 0.15
set spare_mix {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_reach 40
set spare_share_min 1
set spare_share_max 2
