set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set memories {fakeram7_2048x39 fakeram_256x64 fakeregfile_32x46 fakeram7_256x256}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# floorplan
set die_width 468.0
set die_height 337.0
set core_margin 2.7
set macro_halo 2.0
set session_west_gap 5.0
set session_pair_channel 12.0
set session_pair_gap 3.0
set adjacency_west_gap 15.0
set walker_channel 40.0
set encap_column_gap 12.0
set result_strip 30.0
set macro_top_gap 1.0
# stacked memories stand apart by six M4 tracks, because a pin 60 nm above a memory's lower edge
# cannot be reached within the wide-metal spacing of an abutting memory's obstruction
set macro_stack_gap 0.288
set tap_distance 25
set pin_horizontal_layer M4
set pin_vertical_layer M5

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set regfile_m5_pitch 1.08
set regfile_m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set m7_cut_pitch {0.34 0.08}

# placement
# the small and sub-unit drive cells crowd the pins, and flops and gates come only from synthesis and the scan swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set place_density 0.60
# spare cells for metal-only changes, in groups on a grid of this pitch (um); 0 places none
set spare_pitch 0
set utilization_low 44
set utilization_high 50
set port_buffer BUFx6f_ASAP7_75t_SL
set restore_port_buffers 0

# scan
set scan_chains 12
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# bands: horizontal bands by position; groups: clock-gate groups in squares of scan_cluster um
set scan_order bands
set scan_cluster 40

# clock tree
# each memory is fed from the tree where the clock arrives this far ahead of the registers' mean
# at the slow corner, so that with its own buffer it is clocked slightly early and its 55 ps hold needs few buffers
set corners {slow SS fast FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_pins {clk rclk wclk}
set memory_clock_lead 55
# a feed further than this from its memory gets a repeater of about this delay at the slow corner, and one beyond twice this a second
set memory_clock_reach 40
set memory_clock_repeater 25
# a buffer that the memories fed from one tree net share ahead of their own; empty feeds each from the net
set memory_feed_buffer {}
set clock_wire_layer M5
set clock_slew 60
set clock_skew 30
# a tree buffer whose net reaches a pin above this slew (ps) at the slow corner on the global routes
# is sized up; 0 leaves the tree as built
set clock_driver_slew 0
# the tree builder may weigh the data paths in its clustering
set clock_tree_timing 1
# a clock delayed at its port until it arrives no earlier than another, with at most so many buffers
set clock_balance {}
set clock_balance_buffers 3

# repair
set setup_margin 0
set hold_margin 6
set shift_hold_margin 6
# slew margin (%) of the scan_en tree's repair in shift mode, the only repair that sees that tree
set shift_slew_margin 0
# scan_en ends below this hold margin (ps) in shift mode get delay buffers of their own; 0 leaves them to repair
set scan_enable_hold_margin 0
set scan_enable_hold_buffer BUFx2_ASAP7_75t_R
set hold_prefix hold_
# after the last setup repair at global routing, SLVT cells whose paths keep this setup margin (ps) at SS
# go to LVT, taken in steps of falling slack; 0 leaves the flavours as repair left them
set threshold_recovery 0
set recovery_margin 20
set recovery_steps {200 120 80 50 35}
# slower cells can bring a net near its slew limit, which the routed wires then pass
set recovery_slew_margin 10

# routing
# M6 and M7 carry the memory buses over the encapsulation block and have no pins to reach,
# so they keep more of their tracks than the layers below
set routing_adjustments {M2-M5 0.25 M6-M7 0.10}
# a gap is filled in the flavour of the cells beside it
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]

# a speed grade's own settings (flow/grade_NAME.tcl) follow the release's, under make GRADE=NAME,
# and a derivative's (flow/derivative_NAME.tcl) under make DERIVATIVE=NAME
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
  source [file join [file dirname [info script]] derivative_$::env(DERIVATIVE).tcl]
}
