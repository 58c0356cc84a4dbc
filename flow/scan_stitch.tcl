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

# each chain is a horizontal band of its domain's registers, run east along the band's lower half
# and back west along its upper half, so that both ends lie near the scan pins on the west edge
set chain 0
set report {}
foreach clock $clocks {
  set placed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [dict get $shares $clock]
  for {set part 0} {$part < $count} {incr part} {
    set band [lrange $placed [expr {$part * [llength $placed] / $count}] [expr {($part + 1) * [llength $placed] / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -index 0 [lrange $band 0 $half-1]]
    set back [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set members [lmap entry [concat $out $back] { lindex $entry 2 }]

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
