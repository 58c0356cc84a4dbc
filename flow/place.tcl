set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)

source $flow/libraries.tcl
read_db $build/stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_thread_count $threads

# ports, limits and the scan_en tree
# functional mode holds scan_en, so port buffering and the first repair read the shift constraints,
# in which its net is timed like any other. Constraints that are read add to those in force,
# so the functional case analysis is lifted by hand, here and wherever the modes change
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
buffer_ports

# rst_n to req_ready
# rst_n gates req_ready with only 79 ps between the two ports, and the repairs see that path about 50 ps
# worse than sign-off in both directions. The req_ready buffer is made fast here, and the path is kept
# as it stands, because hold repair would otherwise add a buffer that sign-off finds no need for
set ready_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports req_ready]] -filter "direction == output"]]
set reset_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports rst_n]] -filter "direction == input"]]
replace_cell $ready_buffer $port_buffer
set_dont_touch $ready_buffer
set_dont_touch [get_nets -of_objects [get_ports {rst_n req_ready}]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ready_buffer -filter "direction == input"]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $reset_buffer -filter "direction == output"]]

# and every net between the two buffers, should the path hold more than the AND gate
proc nets_back_to {net stop depth} {
  if {$net eq $stop} {
    return [list $net]
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return {}
  }
  set found {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[nets_back_to [$iterm getNet] $stop [expr {$depth - 1}]]
    }
  }
  if {[llength $found]} {
    lappend found $net
  }
  return $found
}
set block [ord::get_db_block]
set ready_input [[[[[[$block findBTerm req_ready] getNet] getFirstOutput] getInst] findITerm A] getNet]
set reset_output [[[[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst] findITerm Y] getNet]
set path_nets [lsort -unique [nets_back_to $ready_input $reset_output 6]]
if {![llength $path_nets]} {
  error "no path from the rst_n buffer to the req_ready buffer"
}
foreach net $path_nets {
  $net setDoNotTouch 1
}
puts "rst_n to req_ready: [llength $path_nets] nets kept as they are"

repair_design
read_sdc $::env(SDC)
detailed_placement

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew input_pin} -format full_clock_expanded > $reports/place_paths.rpt
# the layout tool's own failing-path table, from its hook
if {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}
report_design_area > $reports/place_area.rpt

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts memories
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
}
set file [open $reports/place_cells.rpt w]
dict for {kind count} $counts {
  puts $file "$kind $count"
}
close $file

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place.v
