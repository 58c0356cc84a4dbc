set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)
set final $build/final
set reports $build/reports
file mkdir $final $reports

source $flow/corners.tcl
source $flow/hold_buffers.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_thread_count $threads

set block [ord::get_db_block]

# global routing; the router stops with an error on any overflow, so detailed routing never starts on one
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental

# a level may size up a tree buffer whose net reaches a pin above clock_driver_slew at the slow corner on
# the global routes, one step of the clock buffers at a time, since the placement estimate that the tree
# was built on reads long tree nets low. Repair below then times the changed tree
if {$clock_driver_slew > 0} {
  set resized 0
  while 1 {
    set batch {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
      }
      set worst 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
          set worst [expr {max($worst, $slew)}]
        }
      }
      if {$worst <= $clock_driver_slew} {
        continue
      }
      set inst [$driver getInst]
      set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $clock_buffers] - 1} {
        puts [format "clock net %s reaches %.1f ps behind %s, which is not sized up" \
          [$net getName] $worst [[$inst getMaster] getName]]
        continue
      }
      lappend batch [list $inst [lindex $clock_buffers [expr {$size + 1}]] $worst]
    }
    if {![llength $batch]} {
      break
    }
    foreach entry $batch {
      lassign $entry inst larger worst
      puts [format "%s from %s to %s at %.1f ps" [$inst getName] [[$inst getMaster] getName] $larger $worst]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
      incr resized
    }
    estimate_parasitics -global_routing
  }
  puts "clock buffers sized up: $resized"
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

repair_shift_mode global_routing $shift_hold_margin

# a speed grade may give spare setup slack back for leakage: SLVT cells go to LVT in steps, from the
# most slack down, and a cell whose path then keeps less than the margin at SS goes back. Clock-path cells
# and the scan_en tree, which functional mode leaves untimed, keep their flavour. Slew, hold at both
# corners and shift mode, with scan_en timed from its port, are then repaired again where the change
# made an end miss
if {$threshold_recovery} {
  set held {}
  foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output ne "NULL"} {
      set output [$output getNet]
    }
    if {[string match ICG* [[$inst getMaster] getName]] || ($output ne "NULL" && [$output getSigType] eq "CLOCK")} {
      dict set held [$inst getName] 1
    }
  }
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        dict set held [$inst getName] 1
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  puts "held out of threshold recovery: [dict size $held] cells"

  proc output_slack {inst} {
    get_property [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]] slack_max
  }
  estimate_parasitics -global_routing
  set swapped {}
  foreach step $recovery_steps {
    set batch {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $master] || [dict exists $held [$inst getName]] || [$inst getFirstOutput] eq "NULL"} {
        continue
      }
      set slower [string range $master 0 end-2]L
      if {[[ord::get_db] findMaster $slower] ne "NULL" && [output_slack $inst] > $step} {
        lappend batch [list $inst $master $slower]
      }
    }
    foreach entry $batch {
      lassign $entry inst master slower
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$slower] 0]
    }
    lappend swapped {*}$batch
    set kept {}
    set restored 0
    foreach entry $swapped {
      lassign $entry inst master slower
      if {[output_slack $inst] < $recovery_margin} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        incr restored
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
    puts "threshold recovery above $step ps: [llength $batch] cells to LVT, $restored back, [llength $swapped] in all"
  }
  repair_design -slew_margin $recovery_slew_margin
  repair_missed_hold $hold_margin
  repair_shift_mode global_routing $shift_hold_margin
}

# a speed grade may hold the scan_en ends to a hold margin of their own in shift mode
if {$scan_enable_hold_margin > 0} {
  delay_scan_enable global_routing $scan_enable_hold_margin $scan_enable_hold_buffer
}

# a speed grade may give a buffer again to an input port that repair left on logic
if {$restore_port_buffers} {
  set dbu [$block getDefUnits]
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend logic [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {![llength $logic]} {
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      error "output port [$bterm getName] drives logic, which restoring the port buffers does not mend"
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $port_buffer -load_pins $logic -buffer_name port_restore -net_name port_restore \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts "port buffer restored on [$bterm getName] for [llength $logic] pins"
    incr restored
  }
  puts "port buffers restored: $restored"
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

puts "hold buffers: [name_hold_buffers $hold_prefix]"

# antennas
set antennas [check_antennas -report_file $reports/route_antennas_global.rpt]
if {$antennas} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports/route_antennas_repaired.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_global_wns.rpt
report_worst_slack -min >> $reports/route_global_wns.rpt
report_tns > $reports/route_global_tns.rpt
write_db $build/global_route.odb
write_def $build/global_route.def

# detailed routing
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# fill, supplies, checks
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_antennas -report_file $reports/route_antennas.rpt
drt::check_drc -output_file $reports/route_drc_filled.rpt

write_db $final/resolver.odb
write_def $final/resolver.def
write_verilog -remove_cells $physical_cells $final/resolver.v

# timing on the extracted wires, one extraction for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/resolver.spef
read_spef $final/resolver.spef
report_worst_slack -max > $reports/route_wns.rpt
report_worst_slack -min >> $reports/route_wns.rpt
report_tns > $reports/route_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/route_limits.rpt
report_clock_latency -digits 1 > $reports/route_latency.rpt
report_clock_skew -digits 1 > $reports/route_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/route_skew.rpt
report_design_area > $reports/route_area.rpt

set dbu [$block getDefUnits]
set counts [dict create memories 0 physical 0 cells 0 hold_buffers 0]
set areas [dict create cells 0.0 hold_buffers 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts memories
  } elseif {[$master getName] in $physical_cells} {
    dict incr counts physical
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match $hold_prefix* [$inst getName]]} {
      dict incr counts hold_buffers
      dict set areas hold_buffers [expr {[dict get $areas hold_buffers] + $area}]
    }
  }
}
set file [open $reports/route_cells.rpt w]
dict for {kind count} $counts {
  puts $file "$kind $count"
}
dict for {kind area} $areas {
  puts $file [format "%s_area_um2 %.1f" $kind $area]
}
close $file

# shift mode, with scan_en timed from its port
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
read_spef $final/resolver.spef
report_worst_slack -max > $reports/route_wns_shift.rpt
report_worst_slack -min >> $reports/route_wns_shift.rpt
report_checks -path_delay min -from [get_ports scan_en] -group_path_count 5 -format full_clock_expanded > $reports/route_hold_scan_en.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/route_limits_shift.rpt
