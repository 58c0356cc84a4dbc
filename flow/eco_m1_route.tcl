# revision 1: the changed nets routed on M2 to M4 in a scratch copy of the patched layout
# the router moves neighbours and clock trunks that are merely fixed, so every other net is made special,
# with its wires as special wires, and only the changed nets are left to route
set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)
set_thread_count $threads
read_db $build/patched.odb
set block [ord::get_db_block]

set changed {}
set file [open $build/changed_nets.txt]
while {[gets $file line] >= 0} {
  dict set changed [lindex $line 0] [lindex $line 1]
}
close $file
set added {}
set file [open $build/added_pins.txt]
while {[gets $file line] >= 0} {
  lassign $line net inst pin
  dict lappend added $net "$inst/$pin"
}
close $file

proc special_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# held nets, the cut-back (trimmed) ones among them, which keep the rest of their wiring
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $changed $name] && [dict get $changed $name] ne "trimmed")} {
    continue
  }
  special_wires $net
  $net setSpecial
  incr held
}

# the point of a net's wire on M2 to M4 nearest a place, as a layer and a box of the wire's width there
proc nearest_wire_point {net x y} {
  set best {}
  set best_distance {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3 M4}} {
      continue
    }
    set box [$shape getBox]
    set layer [$shape getTechLayer]
    set half [expr {[$layer getWidth] / 2}]
    set px [expr {max([$box xMin] + $half, min([$box xMax] - $half, $x))}]
    set py [expr {max([$box yMin] + $half, min([$box yMax] - $half, $y))}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]]
    }
  }
  return $best
}

# a net that only gained pins keeps its wires: here they are its own special wires, and it is routed from
# a pin placed on the old wire where it passes nearest the new pins, so that it gains a branch alone. A
# branch from a pin of the net took a second way into that pin beside the old wire's own via, and broke
# the end-of-line spacing there (from a small input pin, and from a register's output)
dict for {name kind} $changed {
  if {$kind ne "gained"} {
    continue
  }
  set net [$block findNet $name]
  set new_pins [dict get $added $name]
  set new_terms [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $new_pins ? $iterm : [continue]}
  }]
  set cx 0.0
  set cy 0.0
  foreach iterm $new_terms {
    lassign [$iterm getAvgXY] found x y
    set cx [expr {$cx + double($x) / [llength $new_terms]}]
    set cy [expr {$cy + double($y) / [llength $new_terms]}]
  }
  set point [nearest_wire_point $net [expr {round($cx)}] [expr {round($cy)}]]
  if {![llength $point]} {
    error "$name has no wire on M2 to M4 to branch from"
  }
  special_wires $net
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_terms} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  set bterm [odb::dbBTerm_create $net eco_branch_$name]
  $bterm setSigType SIGNAL
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$point
  $bpin setPlacementStatus PLACED
  puts "$name branches from its wire on [[lindex $point 0] getName] at [lrange $point 1 end]"
}
puts "held nets: $held, changed nets: [dict size $changed]"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -bridge_antennas -output_drc $build/reports/eco_drc.rpt -verbose 1
write_def $build/changes_routed.def
