# worst setup path of each kind on a placed database, with the placement's wire estimate, for judging a
# floorplan before the clock tree; the tree is ideal here, so skew and the clock's insertion are left out
set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl

source $flow/libraries.tcl
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc cells {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    error "no cell matches $pattern"
  }
  return $found
}

proc macros {master} {
  set found [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $found]} {
    error "no memory $master"
  }
  return $found
}

set kinds [dict create \
  any {{} {}} \
  walker_to_bank [list [cells u_walk_cluster.g_walker*] [cells u_walk_cluster.g_bank*]] \
  bank_to_walker [list [cells u_walk_cluster.g_bank*] [cells u_walk_cluster.g_walker*]] \
  collector_to_rewrite [list [cells u_collector.*] [cells u_rewrite.*]] \
  encapsulation_to_rewrite [list [macros fakeram7_256x256] [cells u_rewrite.*]] \
  rewrite_to_encapsulation [list [cells u_rewrite.*] [macros fakeram7_256x256]] \
  update_to_rewrite [list [cells u_update.*] [cells u_rewrite.*]] \
  update_to_session [list [cells u_update.*] [cells u_session.*]] \
  update_to_banks [list [cells u_update.*] [cells u_walk_cluster.g_bank*]] \
  rewrite_to_result [list [cells u_rewrite.*] [cells u_result_fifo.*]] \
  result_to_ports [list [cells u_result_fifo.*] [get_ports res_*]] \
  inputs_to_registers [list [all_inputs -no_clocks] [all_registers -data_pins]] \
  registers_to_outputs [list [all_registers -clock_pins] [all_outputs]]]

set out [open $::env(OUT) w]
puts $out [join {kind slack_ps startpoint endpoint} \t]
dict for {kind ends} $kinds {
  lassign $ends from to
  set arguments {}
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no path of kind $kind"
  }
  set path [lindex [lsort -real -index 0 [lmap candidate $paths { list [$candidate slack] $candidate }]] 0 1]
  puts $out [join [list $kind [format %.1f [expr {[$path slack] * 1e12}]] \
    [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]] \t]
}
close $out
puts "place paths: done, [dict size $kinds] kinds"
