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
set tap_distance 25
set pin_horizontal_layer M4
set pin_vertical_layer M5

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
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
set utilization_low 44
set utilization_high 50

# scan
set scan_chains 12
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# repair
set setup_margin 0
