set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 140 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so sign-off derates them by 10%: their delays early and late, and
# their setup and hold checks, which a cell-delay derate leaves alone, longer at both ends (an early check
# factor below 1 would shorten the hold check)
foreach memory {fakeram7_2048x39 fakeram_256x64 fakeregfile_32x46 fakeram7_256x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$memory]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$memory]
}
