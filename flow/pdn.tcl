set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)

source $flow/libraries.tcl
read_db $build/scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, supply pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via array between M6 and M7 breaks the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# collector regfiles: at 6 um wide each is crossed by a single core strap of each net,
# which carried all of its current, so they get M5 straps of their own at a finer pitch
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -spacing $m5_spacing -pitch $regfile_m5_pitch -offset $regfile_m5_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# memories: their M4 supply pins are taken up by the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# supply check
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/pdn_$net.rpt
}

write_db $build/pdn.odb
write_def $build/pdn.def
