# the paths through each net that a metal-only change taps, from a sign-off run's timing: a tap may be
# an internal net whose every path sign-off times again, but never a port net, nor a net on a path from
# an input port to an output port, whose budgets the tap would load
set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl

set run $::env(RUN)
set mode $::env(MODE)
set corner $::env(CORNER)
source [file join [file dirname [info script]] signoff_timing.tcl]

proc describe {path} {
  format "%.1f ps, %s to %s" [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [$path pin]]
}

set failures {}
foreach name $::env(NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net $name"
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    lappend failures "$name is the net of the port [get_full_name [lindex $ports 0]]"
  }

  # every path through the tap, sorted by the kinds of its ends. A -from of the input ports together with
  # -through stops the timer (signal 11), so the paths are found through the net alone and sorted here
  set paths [find_timing_paths -through $net -path_delay max -group_path_count 10000 -endpoint_path_count 1000]
  if {![llength $paths]} {
    lappend failures "no timed path passes $name"
    continue
  }
  set kinds [dict create]
  foreach path $paths {
    set start [expr {[[get_property $path startpoint] is_top_level_port] ? "input port" : "register"}]
    set finish [expr {[[$path pin] is_top_level_port] ? "output port" : "register"}]
    dict lappend kinds "$start to $finish" $path
  }
  dict for {kind found} $kinds {
    set worst [lindex [lsort -real -index 0 [lmap path $found { list [$path slack] $path }]] 0 1]
    set starts [llength [lsort -unique [lmap path $found { get_full_name [get_property $path startpoint] }]]]
    set ends [llength [lsort -unique [lmap path $found { get_full_name [$path pin] }]]]
    puts "$name: [llength $found] paths from $kind, $starts starts, $ends ends, worst [describe $worst]"
    if {$kind eq "input port to output port"} {
      lappend failures "$name lies on a path from port to port, [describe $worst]"
    }
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
puts "tap paths ($mode $corner): [expr {[llength $failures] ? {FAIL} : {PASS}}]"
