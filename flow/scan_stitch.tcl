set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)

source $flow/libraries.tcl
read_db $build/global.odb

set block [ord::get_db_block]

# the clock port behind a register, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

# the net of an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# cells left driving nothing, back to the tie cells behind them
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# registers by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}

# chains shared out by register count, at least one for each domain, the larger domain first
set clocks [lsort -command {apply {{a b} {
  upvar domains domains
  expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]]
set shares {}
set left $scan_chains
foreach clock [lrange $clocks 1 end] {
  set share [expr {max(1, round($scan_chains * double([llength [dict get $domains $clock]]) / $total))}]
  dict set shares $clock $share
  incr left -$share
}
dict set shares [lindex $clocks 0] $left

# the clock gate behind a register, or its root where no gate stands between
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

proc pin_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# registers in nearest-neighbour order from a point
proc walk {entries from} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set shortest ""
    set index 0
    foreach entry $entries {
      set length [distance [lrange $entry 0 1] $from]
      if {$shortest eq "" || $length < $shortest} {
        set shortest $length
        set best $index
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend order $entry
    set from [lrange $entry 0 1]
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# the chain sizes of one domain, differing by one at most
proc chain_sizes {total count} {
  set sizes {}
  for {set part 0} {$part < $count} {incr part} {
    lappend sizes [expr {($part + 1) * $total / $count - $part * $total / $count}]
  }
  return $sizes
}

# bands: each chain is a horizontal band of its domain's registers, run east along the band's lower half
# and back west along its upper half, so that both ends lie near the west edge
proc band_chains {flops count} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 1 $placed]
  set chains {}
  for {set part 0} {$part < $count} {incr part} {
    set band [lrange $placed [expr {$part * [llength $placed] / $count}] [expr {($part + 1) * [llength $placed] / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -index 0 [lrange $band 0 $half-1]]
    set back [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend chains [lmap entry [concat $out $back] { lindex $entry 2 }]
  }
  return $chains
}

# groups: a chain takes the registers of one clock gate, nearby, before it steps to the next group,
# so that only the steps between groups see the skew between two gated branches. The groups of a domain
# are dealt out in sectors around the middle of its scan pins, and each chain runs out along one side
# of its sector and back along the other, from its scan_in pin to its scan_out pin
proc group_chains {flops count first cluster} {
  set clusters {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set key [list [clock_gate [$inst findITerm CLK]] [expr {$x / $cluster}] [expr {$y / $cluster}]]
    dict lappend clusters $key [list $x $y $inst]
  }

  set pins {}
  set sum_x 0
  set sum_y 0
  for {set index $first} {$index < $first + $count} {incr index} {
    foreach port {scan_in scan_out} {
      set location [pin_location "$port\[$index\]"]
      dict set pins $port $index $location
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
    }
  }
  set anchor_x [expr {double($sum_x) / (2 * $count)}]
  set anchor_y [expr {double($sum_y) / (2 * $count)}]

  # each group part by the angle of its middle, seen from the pins
  set parts {}
  dict for {key entries} $clusters {
    set x 0.0
    set y 0.0
    foreach entry $entries {
      set x [expr {$x + [lindex $entry 0]}]
      set y [expr {$y + [lindex $entry 1]}]
    }
    set x [expr {$x / [llength $entries]}]
    set y [expr {$y / [llength $entries]}]
    lappend parts [list [expr {atan2($y - $anchor_y, $x - $anchor_x)}] $x $y $entries]
  }
  set parts [lsort -real -index 0 $parts]

  # sectors of exact chain sizes; a part that crosses a boundary is split by angle
  set sectors {}
  set sector {}
  set sizes [chain_sizes [llength $flops] $count]
  set room [lindex $sizes 0]
  while {[llength $parts]} {
    set parts [lassign $parts part]
    lassign $part angle x y entries
    if {[llength $entries] > $room} {
      set entries [lsort -command [list apply {{anchor a b} {
        lassign $anchor ax ay
        set left [expr {atan2([lindex $a 1] - $ay, [lindex $a 0] - $ax)}]
        set right [expr {atan2([lindex $b 1] - $ay, [lindex $b 0] - $ax)}]
        expr {$left < $right ? -1 : $left > $right ? 1 : 0}
      }} [list $anchor_x $anchor_y]] $entries]
      lappend sector [list $angle $x $y [lrange $entries 0 $room-1]]
      set parts [linsert $parts 0 [list $angle $x $y [lrange $entries $room end]]]
      set room 0
    } else {
      lappend sector $part
      incr room -[llength $entries]
    }
    if {$room == 0} {
      lappend sectors $sector
      set sector {}
      set room [lindex $sizes [llength $sectors]]
    }
  }

  set chains {}
  set index $first
  foreach sector $sectors {
    set scan_in [dict get $pins scan_in $index]
    set scan_out [dict get $pins scan_out $index]

    # out along the lower half of the sector, nearest to scan_in first; back along the upper half,
    # nearest to scan_out last
    set total 0
    foreach part $sector {
      incr total [llength [lindex $part 3]]
    }
    set out {}
    set back {}
    set taken 0
    foreach part $sector {
      set entry [list [distance [lrange $part 1 2] $scan_in] [distance [lrange $part 1 2] $scan_out] [lindex $part 3]]
      if {$taken < $total / 2} {
        lappend out $entry
      } else {
        lappend back $entry
      }
      incr taken [llength [lindex $part 3]]
    }
    set order [concat [lsort -real -index 0 $out] [lsort -real -decreasing -index 1 $back]]

    set members {}
    set from $scan_in
    set last [expr {[llength $order] - 1}]
    foreach entry $order {
      if {$entry eq [lindex $order $last]} {
        set path [lreverse [walk [lindex $entry 2] $scan_out]]
      } else {
        set path [walk [lindex $entry 2] $from]
      }
      lappend members {*}[lmap step $path { lindex $step 2 }]
      set from [lrange [lindex $path end] 0 1]
    }
    lappend chains $members
    incr index
  }
  return $chains
}

set chain 0
set report {}
foreach clock $clocks {
  set count [dict get $shares $clock]
  if {$scan_order eq "groups"} {
    set chains [group_chains [dict get $domains $clock] $count $chain [expr {round($scan_cluster * [$block getDefUnits])}]]
  } else {
    set chains [band_chains [dict get $domains $clock] $count]
  }
  foreach members $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    $scan_out connect $net

    lappend report [format "%2d %-5s %6d %s %s" $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
  }
}

set file [open $build/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

write_db $build/stitch.odb
write_def $build/stitch.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/stitch.v
