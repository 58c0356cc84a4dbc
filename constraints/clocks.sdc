create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# the clk and aclk pins may arrive up to 20 ps apart at the block boundary,
# so paths between the two clocks carry that skew on top of the uncertainty
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 50
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 25
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 50
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 25

set_max_transition -clock_path 80 [all_clocks]
