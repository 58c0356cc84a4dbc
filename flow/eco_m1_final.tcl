# revision 1: the spliced layout read back, checked and written as the final database and netlist
set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
source $flow/libraries.tcl
read_def $build/spliced.def

# checks
set reports $build/reports
file mkdir $reports
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt
drt::check_drc -output_file $reports/eco_drc_final.rpt

set final $build/final
file mkdir $final
write_db $final/resolver.odb
write_def $final/resolver.def
write_verilog -remove_cells $physical_cells $final/resolver.v
