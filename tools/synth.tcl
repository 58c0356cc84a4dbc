# arguments: output folder, top module, constraints, sources
lassign $argv out top sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# slow corner, flops from the RVT library first so that each has its scan twin
set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach memory {fakeram7_2048x39 fakeram_256x64 fakeregfile_32x46 fakeram7_256x256} {
  read_liberty $libs/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram7_2048x39 fakeram_256x64 fakeregfile_32x46 fakeram7_256x256} {
  read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# cells kept out of the netlist
# DFFHQx4 and the low-edge, set-reset and latch cells have no scan twin,
# and the scan flops themselves are swapped in after the floorplan
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
}

read_rtl -top $top {*}$sources

# registers pair with the RTL by name and hold its polarity, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R

# the constraints may read any file of the project (a speed grade's read the released ones), and the sign-off helper
set ::env(DESIGN_DIR) [pwd]
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/$top.v
