set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
set mode $::env(MODE)
set report $::env(REPORT)

# the specification's clock transition, in ps
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 80}]
set slew_corners {SS TT FF}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF)

# libraries, one set a corner; the memories have a typical view only
define_corners {*}$slew_corners
set libs $platform/lib/NLDM
foreach corner $slew_corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach memory $memories {
    read_liberty -corner $corner $libs/$memory.lib
  }
}

# constraints of the mode, with the tree's own delays
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics: the sign-off extraction when it is newer than the layout, else an estimate
set extracted 1
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
foreach corner $slew_corners {
  set spef [file join $spef_dir $corner.spef]
  if {$spef_dir eq "" || ![file exists $spef] || [file mtime $spef] < [file mtime $::env(DEF)]} {
    set extracted 0
  }
}
if {$extracted} {
  foreach corner $slew_corners {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
  }
  set parasitics "extracted, read from $spef_dir"
} else {
  source $platform/setRC.tcl
  set parasitics "estimated from placement"
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
    append parasitics ", clock wires as $clock_wire_layer"
  }
  estimate_parasitics -placement
}

# every input pin on a clock net, from each clock port through buffers, inverters, gates and muxes
# down to the clock pins of registers, latches and macros
set sinks {SDF* DFF* DHL* DLL* ASYNC*}
set tree_pins {}
set seen [dict create]
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set queue {}
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend queue [get_nets [$net getName]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_port]} {
        continue
      }
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set sink [expr {[lsearch $memories $master] >= 0}]
      foreach pattern $sinks {
        set sink [expr {$sink || [string match $pattern $master]}]
      }
      if {$sink} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] && $next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
}

# the worst transition at each pin and corner, rise or fall
set failures {}
set unclocked {}
set file [open $report w]
puts $file "mode $mode, parasitics $parasitics, limit $limit ps"
puts $file [format "%-8s %-6s %9s  %s" status corner slew_ps pin]
foreach corner $slew_corners {
  set worst 0.0
  set worst_pin ""
  set over {}
  set missing 0
  foreach pin $tree_pins {
    set name [get_full_name $pin]
    if {![llength [get_property $pin clocks]]} {
      if {$corner eq [lindex $slew_corners 0]} {
        lappend unclocked $name
      }
      continue
    }
    with_output_to_variable line [list report_slews -corner $corner -digits 1 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> rise fall]} {
      incr missing
      puts $file "no slew at $corner for $name"
      continue
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over [list $slew $name]
    }
  }
  foreach violation [lsort -real -decreasing -index 0 $over] {
    puts $file [format "%-8s %-6s %9.1f  %s" over $corner {*}$violation]
  }
  set over [llength $over]
  puts [format "%s %s: %d clock pins, worst %.1f ps at %s, %d over %s ps" $mode $corner [llength $tree_pins] \
    $worst $worst_pin $over $limit]
  puts $file [format "%-8s %-6s %9.1f  %s" worst $corner $worst $worst_pin]
  if {$over} {
    lappend failures "$corner: $over clock pins over $limit ps, the worst $worst ps at $worst_pin"
  }
  if {$missing} {
    lappend failures "$corner: no slew at $missing clock pins"
  }
}
foreach name $unclocked {
  puts $file "no clock reaches $name"
}
close $file

if {![llength $tree_pins]} {
  lappend failures "no clock pin found"
}
if {[llength $unclocked]} {
  lappend failures "no clock reaches [llength $unclocked] pins on the clock nets, such as [lindex $unclocked 0]"
}
puts "parasitics: $parasitics"
foreach failure $failures {
  puts "FAIL $mode $failure"
}
puts "clock slew check ($mode): [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
