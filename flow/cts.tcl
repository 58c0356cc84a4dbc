set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)

source $flow/corners.tcl
source $flow/hold_buffers.tcl
read_db $build/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_thread_count $threads

set block [ord::get_db_block]

# memories off the tree while it is built
# the tree builder would give them a tree of their own, well ahead of their registers
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $memory_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# trees
clock_tree_synthesis -buf_list $clock_buffers -max_slew $clock_slew -max_skew $clock_skew -apply_ndr none {*}[expr {$clock_tree_timing ? {} : {-no_timing}}]

# the port behind a tree net, through tree buffers alone; empty behind a clock gate
proc tree_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [drives_registers [[$inst getFirstOutput] getNet]]} {
    set root [tree_root [[$inst findITerm A] getNet]]
    if {$root ne ""} {
      dict lappend leaves $root $inst
    }
  }
}

# memories back on the register tree, each instance behind a buffer of its own
set ::clock_tree_built 1
estimate_parasitics -placement

proc mid_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

set dbu [$block getDefUnits]
set targets {}
set memory_buffers {}
set feed_nets {}
foreach entry $memory_pins {
  lassign $entry iterm clock
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $memory_buffers $name]} {
    $iterm connect [dict get $memory_buffers $name]
    continue
  }
  if {![dict exists $targets $clock]} {
    dict set targets $clock [expr {[mean_clock_arrival $clock slow] - $memory_clock_lead}]
  }

  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf [dict get $leaves $clock] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $leaf
      set shortest $distance
    }
  }

  # up the tree from the nearest ungated leaf buffer until the clock is early enough; a feed out of reach
  # gets a repeater at its pin nearest the memory, whose delay the feed has to make up
  set feed [[$nearest findITerm A] getNet]
  while 1 {
    set distance ""
    foreach pin [$feed getITerms] {
      lassign [$pin getAvgXY] found pin_x pin_y
      if {$distance eq "" || abs($pin_x - $x) + abs($pin_y - $y) < $distance} {
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
      }
    }
    set repeaters [expr {min(2, $distance / ($memory_clock_reach * $dbu))}]
    set target [expr {[dict get $targets $clock] - $repeaters * $memory_clock_repeater}]
    set driver [$feed getFirstOutput]
    if {[llength [$feed getBTerms]] || [mid_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] <= $target} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  $iterm connect $feed
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list $name/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock -net_name memory_clock
  # a feed beyond twice the reach gets a second repeater halfway, since one repeater alone
  # drove 145 um of wire at 88 ps of slew
  set load [[[$iterm getNet] getFirstOutput] getInst]
  if {$repeaters == 2} {
    lassign $location feed_x feed_y
    set halfway [list [expr {($feed_x + double($x) / $dbu) / 2}] [expr {($feed_y + double($y) / $dbu) / 2}]]
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list [$load getName]/A] \
      -location $halfway -buffer_name memory_clock -net_name memory_clock
    set load [[[[$load findITerm A] getNet] getFirstOutput] getInst]
  }
  if {$repeaters >= 1} {
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list [$load getName]/A] \
      -location $location -buffer_name memory_clock -net_name memory_clock
  }
  dict set memory_buffers $name [$iterm getNet]
  dict lappend feed_nets [$feed getName] $name
  puts [format "%s fed from %s, %.1f um away" $name [$feed getName] [expr {double($distance) / $dbu}]]
}

# a feed net that took several memories gives their first buffers one buffer of its own at their middle,
# where a level asks, so that the trunk carries one load there instead of one for each memory
if {$memory_feed_buffer ne ""} {
  dict for {feed_name fed} $feed_nets {
    if {[llength $fed] < 2} {
      continue
    }
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [[$block findNet $feed_name] getITerms] {
      if {[$pin isInputSignal] && [string match memory_clock* [[$pin getInst] getName]]} {
        lappend loads [[$pin getInst] getName]/A
        lassign [$pin getAvgXY] found pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set middle [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
    insert_buffer -buffer_cell $memory_feed_buffer -load_pins $loads -location $middle \
      -buffer_name memory_feed -net_name memory_feed
    puts [format "memory feed %s: %d memories behind one %s at (%.1f, %.1f)" $feed_name [llength $loads] \
      $memory_feed_buffer {*}$middle]
  }
}

# a clock that the trees left arriving before another at the registers is delayed at its port by buffers
# until it arrives no earlier, so that the crossings between them keep their hold
if {[llength $clock_balance]} {
  lassign $clock_balance delayed reference
  set port [$block findBTerm $delayed]
  set box [$port getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([[$block getCoreArea] yMin]) / $dbu + 1}]]
  for {set count 0} {$count <= $clock_balance_buffers} {incr count} {
    estimate_parasitics -placement
    set lead [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $delayed slow]}]
    puts [format "%s arrives %.1f ps before %s at the registers, behind %d balance buffers" $delayed $lead $reference $count]
    if {$lead <= 0 || $count == $clock_balance_buffers} {
      break
    }
    insert_buffer -buffer_cell $memory_clock_buffer -net [[$port getNet] getName] -location $location \
      -buffer_name clkbuf_balance -net_name clknet_balance
  }
}
detailed_placement

# double width and spacing on the trunks, the nets ahead of the gates that reach no register or memory
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [tree_root $net] eq ""} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf* [[$iterm getInst] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "trunk nets: $trunks"

# port budgets now count from the registers' mean clock arrival
read_sdc $::env(SDC)
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

repair_shift_mode placement $hold_margin

detailed_placement
check_placement -verbose
puts "hold buffers: [name_hold_buffers $hold_prefix]"

# reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
report_worst_slack -max > $reports/cts_wns.rpt
report_worst_slack -min >> $reports/cts_wns.rpt
report_tns > $reports/cts_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt

write_db $build/cts.odb
write_def $build/cts.def
