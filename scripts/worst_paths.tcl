set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl

set stepping $::env(STEPPING)
set run $::env(RUN)
set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
set out $::env(OUT)
set delay [dict get {setup max hold min} $check]

# path kinds: each is one or more from and to selections, the worst of which is kept
set categories [dict create]
proc category {name args} {
  dict lappend ::categories $name $args
}
category walker_to_bank {cells u_walk_cluster.g_walker*} {cells u_walk_cluster.g_bank*}
category bank_to_walker {cells u_walk_cluster.g_bank*} {cells u_walk_cluster.g_walker*}
category session_gather {cells u_session.*} {cells u_session.pair_data_q* u_session.record_q*}
category collector_to_rewrite {cells u_collector.*} {cells u_rewrite.*}
category result_bus {cells u_rewrite.*} {cells u_result_fifo.*}
category result_bus {cells u_result_fifo.*} {ports res_data*}
category clk_to_aclk {registers clk} {registers aclk}
category aclk_to_clk {registers aclk} {registers clk}
category memory_inputs {} {macros}
category memory_outputs {macros} {}
category input_to_register {inputs} {ends}
category register_to_output {registers} {outputs}
category input_to_output {inputs} {outputs}
category scan_input {} {scan}
category scan_output {registers} {ports scan_out*}
if {[info exists ::env(EXTRA_CATEGORIES)] && $::env(EXTRA_CATEGORIES) ne ""} {
  source $::env(EXTRA_CATEGORIES)
}

set selected [dict keys $categories]
if {[info exists ::env(CATEGORIES)] && [string trim $::env(CATEGORIES)] ne ""} {
  set selected $::env(CATEGORIES)
}
foreach name $selected {
  if {![dict exists $categories $name]} {
    error "unknown path category '$name' (known: [dict keys $categories])"
  }
}

file mkdir $out
foreach old [glob -nocomplain -directory $out *.rpt *.tsv] {
  file delete $old
}

source [file join [file dirname [info script]] signoff_timing.tcl]
puts "$stepping $mode $corner $check: $unannotated drivers without parasitics, none of them loaded"

# timing ends by instance: data pins of registers and memories, and clock-gate enables.
# Scan inputs stand apart, because both modes time them.
set data_ends [dict create]
set scan_ends {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match */SI $name]} {
    lappend scan_ends $pin
  } else {
    dict lappend data_ends [get_full_name [$pin instance]] $pin
  }
}
set gate_ends [dict create]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set enable {}
  set clocks {}
  foreach pin [get_pins -of_objects $gate] {
    switch -glob -- [get_full_name $pin] {
      */ENA { set enable $pin }
      */CLK { set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }] }
    }
  }
  if {$enable eq ""} {
    error "clock gate [get_full_name $gate] has no enable pin"
  }
  dict lappend data_ends [get_full_name $gate] $enable
  foreach clock $clocks {
    dict lappend gate_ends $clock $enable
  }
}

proc ends_of {patterns} {
  set found {}
  dict for {instance pins} $::data_ends {
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        lappend found {*}$pins
        break
      }
    }
  }
  return $found
}

proc clocked_by {clock} {
  set found [lmap pin [all_registers -clock [get_clocks $clock] -data_pins] {
    if {[string match */SI [get_full_name $pin]]} continue
    set pin
  }]
  if {[dict exists $::gate_ends $clock]} {
    lappend found {*}[dict get $::gate_ends $clock]
  }
  return $found
}

# A selection that finds nothing fails, because an empty -from or -to would lift the restriction.
proc selection {side words} {
  if {![llength $words]} {
    return {}
  }
  set rest [lassign $words kind]
  switch -- $side,$kind {
    from,cells { set found [get_cells -quiet $rest] }
    to,cells { set found [ends_of $rest] }
    to,ports { set found [get_ports -quiet $rest] }
    from,inputs { set found [all_inputs -no_clocks] }
    to,outputs { set found [all_outputs] }
    from,registers { set found [all_registers -cells {*}[expr {[llength $rest] ? [list -clock $rest] : {}}]] }
    to,registers { set found [clocked_by $rest] }
    to,ends { set found [ends_of *] }
    to,scan { set found $::scan_ends }
    from,macros -
    to,macros {
      set found {}
      foreach memory $::memories {
        lappend found {*}[get_cells -quiet -filter "ref_name == $memory" *]
      }
      if {$side eq "to"} {
        set found [concat {*}[lmap cell $found { dict get $::data_ends [get_full_name $cell] }]]
      }
    }
    default { error "no $side selection '$kind'" }
  }
  if {![llength $found]} {
    error "$side selection '$words' finds nothing"
  }
  return $found
}

# data path from the launch: cells passed and wire share. An input port's first step holds the modelled
# driver's delay, which is counted with the cells but is no cell of the layout.
proc data_path {end delay} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set first_pin [$first pin]
  set launch [$first arrival]
  set cells 0
  set wire 0.0
  set from_port [$first_pin is_top_level_port]
  if {!$from_port} {
    # the points begin at the register's or memory's output, so the clock pin's arrival is looked up
    set pins [[$end path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $first_pin] + 1}]]
    set launch [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $delay] arrival]
    set clock_to_output [expr {[$first arrival] - $launch}]
    if {$clock_to_output <= 0 || $clock_to_output > 1e-9} {
      error "no launch at [get_full_name $clock_pin] for [get_full_name $first_pin]"
    }
    incr cells
  }
  set points [lrange $points 1 end]
  set previous [$first arrival]
  set previous_port $from_port
  foreach point $points {
    set pin [$point pin]
    set step [expr {[$point arrival] - $previous}]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
      if {!$previous_port} {
        set wire [expr {$wire + $step}]
      }
    } else {
      incr cells
    }
    set previous [$point arrival]
    set previous_port 0
  }
  set total [expr {$previous - $launch}]
  return [list $cells [expr {$total * 1e12}] [expr {$wire * 1e12}]]
}

proc point_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

set options {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4}
sta::parse_report_path_options report_checks options full 1
set table [open $out/paths.tsv w]
puts $table [join {stepping mode corner check category slack_ps cells data_ps wire_ps wire_pct startpoint endpoint report} \t]
set missing {}
foreach name $selected {
  # a search frees the path ends of the one before, so each query is read out at once
  set worst ""
  foreach query [dict get $categories $name] {
    lassign $query from to
    set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from]} {
      lappend arguments -from [selection from $from]
    }
    if {[llength $to]} {
      lappend arguments -to [selection to $to]
    }
    set end ""
    foreach candidate [find_timing_paths {*}$arguments] {
      if {$end eq "" || [$candidate slack] < [$end slack]} {
        set end $candidate
      }
    }
    if {$end eq ""} {
      continue
    }
    set slack [expr {[$end slack] * 1e12}]
    if {$worst ne "" && $slack >= [dict get $worst slack]} {
      continue
    }
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    set text [sta::redirect_string_end]
    lassign [data_path $end $delay] cells data wire
    set worst [dict create slack $slack cells $cells data $data wire $wire text $text \
      start [point_name [get_property $end startpoint]] finish [get_full_name [$end pin]]]
  }
  if {$worst eq ""} {
    lappend missing $name
    puts "$name: no path"
    continue
  }

  dict with worst {
    set report $out/$name.rpt
    set file [open $report w]
    puts -nonewline $file $text
    close $file
    set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
    puts $table [join [list $stepping $mode $corner $check $name [format %.1f $slack] $cells [format %.1f $data] \
      [format %.1f $wire] [format %.1f $share] $start $finish [file tail $report]] \t]
    puts [format "%-20s %8.1f ps %3d cells %6.1f ps data %5.1f%% wire  %s -> %s" $name $slack $cells $data $share $start $finish]
  }
}
close $table

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc input_of {instance} {
  lindex [get_pins -of_objects $instance -filter "direction == input"] 0
}

# the register that drives a scan input, back through buffers and inverters
proc launch_of {pin} {
  while {[set driver [driver_of $pin]] ne ""} {
    set instance [$driver instance]
    set view [get_property $instance liberty_cell]
    if {![get_property $view is_buffer] && ![get_property $view is_inverter]} {
      return $instance
    }
    set pin [input_of $instance]
  }
  return ""
}

proc gate_above {register} {
  set pin [lindex [lmap pin [get_pins -of_objects $register] { if {![string match */CLK [get_full_name $pin]]} continue; set pin }] 0]
  while {[set driver [driver_of $pin]] ne "" && ![$driver is_top_level_port]} {
    set instance [$driver instance]
    if {[string match ICG* [get_property $instance ref_name]]} {
      return [get_full_name $instance]
    }
    set pin [input_of $instance]
  }
  return root
}

# hold buffers by the kind of end they serve, traced forward through the logic to the timing ends
if {[info exists ::env(HOLD_BUFFERS)] && $::env(HOLD_BUFFERS)} {
  set crossing [dict create]
  foreach {from to} {clk aclk aclk clk} {
    set ends [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      dict set crossing [get_full_name [$end pin]] 1
    }
  }
  set kinds {scan_input memory crossing other}
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count [dict create]
  set area [dict create]
  set mixed 0
  set scan_crossing 0
  set padded_scan [dict create]
  foreach kind $kinds {
    dict set count $kind 0
    dict set area $kind 0.0
  }
  set buffers [get_cells -quiet $hold_prefix*]
  if {![llength $buffers]} {
    error "no instance named $hold_prefix*"
  }
  set file [open $out/hold_buffers.tsv w]
  puts $file [join {buffer cell kind ends first_end} \t]
  foreach buffer $buffers {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set found {}
    set on_crossing 0
    set ends [get_fanout -from $output -endpoints_only -flat]
    foreach pin $ends {
      set name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        lappend found other
        continue
      }
      set master [get_property [$pin instance] ref_name]
      set crosses [dict exists $crossing $name]
      if {[string match SDF* $master] && [string match */SI $name]} {
        lappend found scan_input
        dict set padded_scan $name $pin
        set on_crossing [expr {$on_crossing || $crosses}]
      } elseif {$master in $memories} {
        lappend found memory
      } elseif {$crosses} {
        lappend found crossing
      } else {
        lappend found other
      }
    }
    if {![llength $ends]} {
      error "hold buffer [get_full_name $buffer] reaches no timing end"
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1} {
      incr mixed
    }
    foreach kind $kinds {
      if {$kind in $found} {
        break
      }
    }
    if {$kind eq "scan_input" && $on_crossing} {
      incr scan_crossing
    }
    set master [[sta::sta_to_db_inst $buffer] getMaster]
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $file [join [list [get_full_name $buffer] [$master getName] $kind [llength $ends] [get_full_name [lindex $ends 0]]] \t]
  }
  close $file
  set file [open $out/hold_buffer_kinds.tsv w]
  puts $file [join {stepping kind buffers area_um2} \t]
  foreach kind $kinds {
    puts $file [join [list $stepping $kind [dict get $count $kind] [format %.2f [dict get $area $kind]]] \t]
  }
  close $file

  # the clock gate above each end of a padded scan link, through the tree's buffers
  set links [dict create other_gate 0 same_gate 0 other_launch 0]
  dict for {name pin} $padded_scan {
    set launch [launch_of $pin]
    if {$launch eq "" || ![string match SDF* [get_property $launch ref_name]]} {
      dict incr links other_launch
    } elseif {[gate_above $launch] eq [gate_above [$pin instance]]} {
      dict incr links same_gate
    } else {
      dict incr links other_gate
    }
  }
  set file [open $out/scan_links.tsv w]
  puts $file [join {stepping padded_scan_inputs other_gate same_gate other_launch} \t]
  puts $file [join [list $stepping [dict size $padded_scan] {*}[dict values $links]] \t]
  close $file

  puts "hold buffers: [llength $buffers], [join [lmap kind $kinds { format "%s %d" $kind [dict get $count $kind] }] {, }]"
  puts "hold buffers with ends of more than one kind: $mixed, on scan inputs that are also crossing ends: $scan_crossing"
  puts "padded scan inputs: [dict size $padded_scan], launched behind another clock gate [dict get $links other_gate],\
    behind the same [dict get $links same_gate], not by a scan flop [dict get $links other_launch]"
}

if {[llength $missing]} {
  puts "worst paths: FAIL, no path in [join $missing {, }]"
  exit 1
}
puts "worst paths: done, [llength $selected] categories"
exit 0
