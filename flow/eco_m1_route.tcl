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

# a net that only gained pins keeps its wires: here they are its own special wires, and it is routed from
# its driver to the new pins, so that it gains a branch alone. A branch from the nearest load took a second
# way into a small input pin that the old wire already reached, beside another net's wire, and broke the
# end-of-line spacing there
dict for {name kind} $changed {
  if {$kind ne "gained"} {
    continue
  }
  set net [$block findNet $name]
  special_wires $net
  set new_pins [dict get $added $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$name has no cell driver to branch from"
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new_pins} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  puts "$name branches from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
puts "held nets: $held, changed nets: [dict size $changed]"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -bridge_antennas -output_drc $build/reports/eco_drc.rpt -verbose 1
write_def $build/changes_routed.def
