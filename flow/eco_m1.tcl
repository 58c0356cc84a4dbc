# revision 1 of the register map, made on the speed grade's routed database by rewiring spare cells
set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
set build $::env(BUILD)
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the difference, as gates on spare cells. An input is a port's buffer output (port:), a register's output
# (register:), the data net where a term can be ORed into a register's next value (next:), another gate of
# the patch (gate:) or the spare group's tie net (tie). A gate stands by the pins that it reads (inputs), by
# the pins that its output takes over (output), or at a share of the way from the gate that it reads to
# those pins (a repeater).
# A write to STATUS or INFO is made a write to an unaligned address by setting bit 0 of the address that
# the write decode reads, from the port and from the held address alike, so it gets SLVERR and changes
# nothing; the held address itself keeps the port's value. Among the mapped addresses only STATUS (bits 5:2
# = 0101) and INFO (1000) have bit 5, or bits 4 and 2 without bit 3. The read data bit 8 gains a term for a
# read of INFO (0x020), decoded by the address buffers and carried to the read multiplexer. An AOI21 with
# both AND inputs on one net serves as a NOR2, since each group has a single NOR2
set axi u_update.u_axi_slave
set patch [list \
  aw_both     NAND2x1 {port:s_axi_awaddr[4] port:s_axi_awaddr[2]} inputs \
  aw_status   OR2x2   {gate:aw_both port:s_axi_awaddr[3]} inputs \
  aw_low      NOR2x1  {port:s_axi_awaddr[0] port:s_axi_awaddr[5]} inputs \
  aw_bit0     AOI21x1 {gate:aw_low gate:aw_status tie} output \
  held_both   NOR2x1  "register:$axi.address_held\[4\] register:$axi.address_held\[2\]" inputs \
  held_high   NAND2x1 "register:$axi.address_held\[0\] register:$axi.address_held\[5\]" inputs \
  held_bit0_n AOI21x1 "register:$axi.address_held\[3\] gate:held_both gate:held_high" output \
  ar_none01   NOR2x1  {port:s_axi_araddr[0] port:s_axi_araddr[1]} inputs \
  ar_none23   AOI21x1 {port:s_axi_araddr[2] port:s_axi_araddr[2] port:s_axi_araddr[3]} inputs \
  ar_zero0    AND2x2  {gate:ar_none01 gate:ar_none23} inputs \
  ar_none46   NOR2x1  {port:s_axi_araddr[4] port:s_axi_araddr[6]} inputs \
  ar_none78   AOI21x1 {port:s_axi_araddr[7] port:s_axi_araddr[7] port:s_axi_araddr[8]} inputs \
  ar_zero1    AND2x2  {gate:ar_none46 gate:ar_none78} inputs \
  ar_any910   OR2x2   {port:s_axi_araddr[9] port:s_axi_araddr[10]} inputs \
  ar_none911  NOR2x1  {gate:ar_any910 port:s_axi_araddr[11]} inputs \
  ar_some     NAND2x1 {gate:ar_zero0 gate:ar_zero1} inputs \
  ar_high_n   NAND2x1 {gate:ar_none911 port:s_axi_araddr[5]} inputs \
  ar_info     AOI21x1 {gate:ar_some gate:ar_some gate:ar_high_n} inputs \
  ar_info_1   BUFx2   {gate:ar_info} 0.25 \
  ar_info_2   BUFx2   {gate:ar_info_1} 0.333 \
  ar_info_3   BUFx2   {gate:ar_info_2} 0.5 \
  rdata8      OR2x2   "next:$axi.s_axi_rdata\[8\] gate:ar_info_3" output \
]

# where the patch's outputs go: a register's next value, or the loads that a net feeds, but for the scan
# input of the next flop and the path into a register's data pin, which keep the old value
set moves [list \
  register "$axi.s_axi_rdata\[8\]" rdata8 {} \
  loads port:s_axi_awaddr\[0\] aw_bit0 "$axi.address_held\[0\]" \
  loads "register:$axi.address_held\[0\]" held_bit0_n {} \
]

proc register_inst {block name} {
  foreach suffix {{$_DFFE_PP_} {$_DFF_P_} {}} {
    set inst [$block findInst $name$suffix]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no register $name"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# layers of a net's wires and vias
set layers_held {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
proc wire_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

# where a term is ORed into a register's next value: its data pin, or back through the buffers and OR gates
# that alone feed it, the nearest pin whose net lies on M1 to M4, since that net is routed again
proc low_net {net} {
  global layers_held
  set high [lmap layer [wire_layers $net] {expr {$layer in $layers_held ? $layer : [continue]}}]
  return [expr {![llength $high] && [llength [$net getITerms]] == 2}]
}

set data_points {}
proc data_point {block name} {
  global data_points
  if {[dict exists $data_points $name]} {
    return [dict get $data_points $name]
  }
  set iterm [[register_inst $block $name] findITerm D]
  while {![low_net [$iterm getNet]]} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
      error "the data of $name arrives on a net that feeds more than its register"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set iterm [$inst findITerm A]
      continue
    }
    if {![regexp {^OR\d} $master]} {
      error "the data of $name comes from $master [$inst getName] on wires above M4"
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [low_net [$input getNet]]} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      error "no input of [$inst getName] ahead of $name lies on M1 to M4 alone"
    }
  }
  dict set data_points $name $iterm
  return $iterm
}

# a port's buffer output; the port net itself is never tapped, so that the port keeps its buffer
proc source_net {block signal} {
  lassign [split $signal :] kind name
  switch $kind {
    port {
      set port_net [[$block findBTerm $name] getNet]
      set loads [$port_net getITerms]
      if {[llength $loads] != 1} {
        error "port $name feeds [llength $loads] pins, not one buffer"
      }
      return [output_net [[lindex $loads 0] getInst]]
    }
    register {
      return [output_net [register_inst $block $name]]
    }
    next {
      return [[data_point $block $name] getNet]
    }
  }
  error "unknown source $signal"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# the loads of a net that take the patch's value: all but scan inputs, the patch's own gates and the
# path into a register's data pin that keeps the old value
proc feeds_register_data {iterm register} {
  set inst [$iterm getInst]
  if {$inst eq $register && [[$iterm getMTerm] getName] eq "D"} {
    return 1
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach next [[output_net $inst] getITerms] {
    if {[$next isInputSignal] && [feeds_register_data $next $register]} {
      return 1
    }
  }
  return 0
}

proc loads_to_move {block target kept} {
  set keep_register [expr {$kept eq "" ? "" : [register_inst $block $kept]}]
  set loads {}
  foreach iterm [[source_net $block $target] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"
        || [regexp {^spare_\d+_\d+$} [[$iterm getInst] getName]]} {
      continue
    }
    if {$keep_register ne "" && [feeds_register_data $iterm $keep_register]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc centre {points} {
  set cx 0.0
  set cy 0.0
  foreach point $points {
    lassign $point x y
    set cx [expr {$cx + double($x) / [llength $points]}]
    set cy [expr {$cy + double($y) / [llength $points]}]
  }
  return [list $cx $cy]
}

# places: a tapped net's pins, a gate's inputs, the pins that an output takes over
proc net_pins_centre {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_location $iterm]
  }
  return [centre $points]
}

set outputs {}
foreach {move target output kept} $moves {
  if {$move eq "register"} {
    dict set outputs $output [pin_location [data_point $block $target]]
  } else {
    dict set outputs $output [centre [lmap iterm [loads_to_move $block $target $kept] {pin_location $iterm}]]
  }
}

# the output that a gate feeds in the end
proc final_output {gate} {
  global patch outputs
  while {![dict exists $outputs $gate]} {
    set reader ""
    foreach {name kind inputs at} $patch {
      if {"gate:$gate" in $inputs} {
        set reader $name
      }
    }
    if {$reader eq ""} {
      error "gate $gate feeds no output of the patch"
    }
    set gate $reader
  }
  return $gate
}

set anchors {}
foreach {gate kind inputs at} $patch {
  set points {}
  foreach input $inputs {
    if {$input eq "tie"} {
      continue
    }
    if {[string match gate:* $input]} {
      lappend points [dict get $anchors [string range $input 5 end]]
    } elseif {[string match next:* $input]} {
      lappend points [pin_location [data_point $block [string range $input 5 end]]]
    } else {
      lappend points [net_pins_centre [source_net $block $input]]
    }
  }
  set destination [dict get $outputs [final_output $gate]]
  if {$at eq "inputs"} {
    dict set anchors $gate [centre $points]
  } elseif {$at eq "output"} {
    dict set anchors $gate $destination
  } else {
    lassign [centre $points] x0 y0
    lassign $destination x1 y1
    dict set anchors $gate [list [expr {$x0 + $at * ($x1 - $x0)}] [expr {$y0 + $at * ($y1 - $y0)}]]
  }
}

# unused spare gates by master
set unused {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set master [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    dict lappend unused $master $inst
  }
}

# nets whose pins change, and the wiring that each had
set changed {}
proc note_change {net kind} {
  global changed
  if {![dict exists $changed [$net getName]] || $kind eq "lost"} {
    dict set changed [$net getName] $kind
  }
}

# the gates, each on the nearest unused spare of its kind to its anchor
set gates {}
set used {}
set added {}
foreach {gate kind inputs at} $patch {
  set nets {}
  foreach input $inputs {
    if {$input eq "tie"} {
      lappend nets tie
    } elseif {[string match gate:* $input]} {
      lappend nets [dict get $gates [string range $input 5 end] net]
    } else {
      lappend nets [source_net $block $input]
    }
  }
  lassign [dict get $anchors $gate] cx cy
  if {![dict exists $unused $kind] || ![llength [dict get $unused $kind]]} {
    error "no unused spare $kind is left for $gate"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $unused $kind] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set unused $kind [lsearch -all -inline -not -exact [dict get $unused $kind] $best]

  # the spare's inputs off its tie net and onto the patch's, in pin order; a used spare and its tie net
  # are no longer held out of change
  set tie_net ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
      break
    }
  }
  $best setDoNotTouch 0
  $tie_net setDoNotTouch 0
  set index 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [lindex $nets $index]
    incr index
    if {$net eq "tie"} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    note_change $net gained
    note_change $tie_net lost
    lappend added [list [$net getName] [$best getName] [[$iterm getMTerm] getName]]
  }
  if {$index != [llength $nets]} {
    error "$gate has [llength $nets] inputs and $kind has $index"
  }
  set output [odb::dbNet_create $block eco_m1_$gate]
  $output setSigType SIGNAL
  [$best getFirstOutput] connect $output
  note_change $output new
  dict set gates $gate [dict create inst $best net $output]
  lappend used [list $gate $kind [$best getName] [expr {double([lindex [$best getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$best getLocation] 1]) / $dbu}] [expr {double($best_distance) / $dbu}]]
}

# the patch's outputs to their loads
foreach {move target output kept} $moves {
  set net [dict get $gates $output net]
  if {$move eq "register"} {
    set iterm [data_point $block $target]
    note_change [$iterm getNet] lost
    $iterm disconnect
    $iterm connect $net
    continue
  }
  set source [source_net $block $target]
  set moved 0
  foreach iterm [loads_to_move $block $target $kept] {
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  if {!$moved} {
    error "no load of $target was moved to $output"
  }
  note_change $source lost
  puts "$target: $moved loads moved to eco_m1_$output"
}

# the wiring of a changed net: one that lost pins or is new is routed again on M1 to M4, so its old wires
# must lie there; one that only gained pins keeps its wires and gains a branch
set report [open $build/changed_nets.txt w]
dict for {name kind} $changed {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  set high [lmap layer $layers {expr {$layer in $layers_held ? $layer : [continue]}}]
  if {$kind eq "lost" && [llength $high]} {
    error "$name loses pins and has wires on [join $high], which stay as they are"
  }
  if {$kind ne "gained" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "$name $kind $layers"
}
close $report

set file [open $build/added_pins.txt w]
foreach entry $added {
  puts $file [join $entry " "]
}
close $file

set file [open $build/spares_used.txt w]
foreach entry $used {
  puts $file [join $entry " "]
}
close $file
puts "spare gates used: [llength $used], nets changed: [dict size $changed]"

write_db $build/patched.odb
write_def $build/patched.def
