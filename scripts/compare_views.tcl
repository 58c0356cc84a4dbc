set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
set out $::env(OUT)
file mkdir $out
set mode $::env(MODE)

# libraries as the sign-off's timing run lists them, with its own copies of the flop libraries
set stream [open $::env(SIGNOFF_STA)]
set script [read $stream]
close $stream
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script -> libs]} {
  error "no library list in $::env(SIGNOFF_STA)"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(DEF)

proc read_parasitics {spef} {
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0 && ![string match *NAME_MAP* $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(SPEF)

# constraints, as the sign-off applies them
set ::clock_tree_built 1
set root [pwd]
source $::env(SDC)
cd $root
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the reduced nets were built before the loads were set, so the parasitics are read again
read_parasitics $::env(SPEF)

set report [open $out/session.tsv w]
puts $report "worst\tmax\t[worst_slack -max]"
puts $report "worst\tmin\t[worst_slack -min]"
write_sdc -no_timestamp -digits 6 $out/constraints_$mode.sdc

# clock arrival at the reference pins of the port delays, in the views and as read here
set references {}
foreach file [list $::env(VIEW_SDC) $out/constraints_$mode.sdc] {
  set stream [open $file]
  foreach {-> name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read $stream]] {
    dict set references $name 1
  }
  close $stream
}
file delete $out/reference.rpt
foreach name [dict keys $references] {
  sta::redirect_file_append_begin $out/reference.rpt
  puts "pin $name"
  report_arrival -digits 3 [get_pins $name]
  sta::redirect_file_end
}

# database counts
set block [ord::get_db_block]
set instances 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    incr physical
  }
}
set nets 0
set supply 0
set connected 0
set routed 0
foreach net [$block getNets] {
  incr nets
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr connected
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
foreach {name value} [list instances $instances physical_only $physical macros $macros nets $nets \
                        supply_nets $supply signal_nets_two_pins $connected routed_signal_nets $routed \
                        ports [llength [$block getBTerms]]] {
  puts $report "database\t$name\t$value"
}

# ports whose paths start or end at a memory
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set far [get_fanout -from $port -endpoints_only -flat]
  } elseif {$direction eq "output"} {
    set far [get_fanin -to $port -startpoints_only -flat]
  } else {
    continue
  }
  set memory 0
  foreach pin $far {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[get_property [$pin instance] is_macro]} {
      set memory 1
      break
    }
  }
  puts $report "port\t[get_name $port]\t$direction\t$memory\t[llength $far]"
}

# port arcs in full, at this corner: with the derates of the constraints, without them, and without them
# on the extraction of the views
proc file_name {args} {
  string map {[ _ ] {}} [join $args _]
}

# clock gates count among the ends, since an enable often sets an input's setup time
proc ends_of {clock} {
  set ends [all_registers -data_pins -clock $clock]
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set enable ""
    set clocked 0
    foreach pin [get_pins -of_objects $gate] {
      switch [get_property $pin lib_pin_name] {
        ENA { set enable $pin }
        CLK { set clocked [expr {$clock in [lmap other [get_property $pin clocks] { get_name $other }]}] }
      }
    }
    if {$clocked && $enable ne ""} {
      lappend ends $enable
    }
  }
  return $ends
}

proc report_arcs {folder} {
  file mkdir $folder
  foreach {port clock} $::env(INPUTS) {
    set ends [ends_of $clock]
    foreach {check side} {setup max hold min} {
      report_checks -from [get_ports $port] -to $ends -path_delay $side -format full_clock_expanded \
        -fields {slew cap} -digits 3 > $folder/[file_name $check $port $clock].rpt
    }
  }
  foreach port $::env(OUTPUTS) {
    foreach {when side} {late max early min} {
      report_checks -from [all_registers -clock_pins] -to [get_ports $port] -path_delay $side \
        -format full_clock_expanded -fields {slew cap} -digits 3 > $folder/[file_name $when $port].rpt
    }
  }
  foreach {from to} $::env(THROUGH) {
    foreach {when side} {late max early min} {
      report_checks -from [get_ports $from] -to [get_ports $to] -path_delay $side -format full_clock_expanded \
        -fields {slew cap} -digits 3 > $folder/[file_name $when $from $to].rpt
    }
  }
  report_clock_latency -digits 3 > $folder/clock_latency.rpt
}

if {$mode eq "func"} {
  report_arcs $out/arcs
  unset_timing_derate
  report_arcs $out/arcs/nominal
  read_parasitics $::env(VIEW_SPEF)
  report_arcs $out/arcs/view_spef
}
close $report
puts "compare session ($mode) finished"
