set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)
set final $build/final
set reports $build/reports
file mkdir $final $reports

source $flow/corners.tcl
source $flow/hold_buffers.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_thread_count $threads

set block [ord::get_db_block]

# the routed cells as A0 left them
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_cells} {
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "start cells: [dict size $start_cells]"

# wires as sign-off extracts them
source $flow/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef $build/eco_start.spef
report_worst_slack -min > $reports/eco_start_hold.rpt
report_check_types -max_slew -violators > $reports/eco_start_limits.rpt

# fill out, routing state back
remove_fillers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# transition at 100 ps, under the shift constraints, where the scan_en tree is timed too
# this extraction reads some long nets up to 10% faster than sign-off's, so repair keeps that in hand
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10

# hold with the aging margin in the uncertainty, in shift mode and then in functional mode;
# only the ends that miss it are repaired
set repair_hold_margin 3
foreach mode {shift func} {
  if {$mode eq "func"} {
    read_sdc $::env(SDC)
  }
  if {[info exists ::env(HOLD_HOOK)]} {
    source $::env(HOLD_HOOK)
  } else {
    repair_timing -hold -hold_margin $repair_hold_margin
  }
}
puts "hold buffers: [name_hold_buffers $hold_prefix]"

# only new and resized cells are legalized; every other cell keeps its place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 2]
}

# the nets of every new, resized or moved cell are routed again
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_cells} {
    continue
  }
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] start_master start_location
    if {$start_master eq [$master getName] && $start_location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $changed_nets]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set antennas [check_antennas -report_file $reports/eco_antennas_global.rpt]
if {$antennas} {
  repair_antennas -jumper_only
}
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# fill, supplies, checks
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt
drt::check_drc -output_file $reports/eco_drc_filled.rpt

write_db $final/resolver.odb
write_def $final/resolver.def
write_verilog -remove_cells $physical_cells $final/resolver.v

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/resolver.spef
read_spef $final/resolver.spef
report_worst_slack -max > $reports/eco_wns.rpt
report_worst_slack -min >> $reports/eco_wns.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits.rpt

# shift mode, with scan_en timed from its port
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
read_spef $final/resolver.spef
report_worst_slack -max > $reports/eco_wns_shift.rpt
report_worst_slack -min >> $reports/eco_wns_shift.rpt
report_checks -path_delay min -from [get_ports scan_en] -group_path_count 5 -format full_clock_expanded > $reports/eco_hold_scan_en.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits_shift.rpt
