# revision 1 of the register map, made on the speed grade's routed database by rewiring spare cells
set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
set build $::env(BUILD)
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tapped_terms {}

# the difference, as gates on spare cells. An input is a port's buffer output (port:), a register's output
# (register:), the data net where a term can be ORed into a register's next value (next:), another gate of
# the patch (gate:) or the spare group's tie net (tie). A gate stands by what it reads (inputs: the drivers
# of the taps of all the gates that feed the same output) or by the pins that its output takes over (output).
# A write to STATUS or INFO is made a write to an unaligned address by setting bit 0 of the address that
# the write decode reads, from the port and from the held address alike, so it gets SLVERR and changes
# nothing; the held address itself keeps the port's value. Among the mapped addresses only STATUS (bits 5:2
# = 0101) and INFO (1000) have bit 5, or bits 4 and 2 without bit 3. The read data bit 8 gains a term for a
# read of INFO (0x020), NANDed into the read multiplexer with the complement of the old data. The term is
# the multiplexer's own select of INFO (term:, found by simulation, since INFO's bit 4 reads it): decoded
# again from the address buffers it had to cross 460 um of M2 to M4 and missed setup at SS by 36 to 68 ps.
# Each group has a single NOR2 and NAND2, so an AOI21 with both AND inputs on one net serves as a NOR2. The gates are mapped in
# this order, so the held address's, whose taps are flop outputs, take the spares nearest their registers,
# and the port address's take the other kinds of the same group: the write decode feeds the enables of
# the staging registers' clock gates, which have little setup slack to give
set axi u_update.u_axi_slave
set patch [list \
  held_both   NOR2x1  "register:$axi.address_held\[4\] register:$axi.address_held\[2\]" inputs \
  held_high   NAND2x1 "register:$axi.address_held\[0\] register:$axi.address_held\[5\]" inputs \
  held_bit0_n AOI21x1 "register:$axi.address_held\[3\] gate:held_both gate:held_high" output \
  aw_both     AND2x2  {port:s_axi_awaddr[4] port:s_axi_awaddr[2]} inputs \
  aw_both_n   INVx1   {gate:aw_both} inputs \
  aw_low      OR2x2   {port:s_axi_awaddr[0] port:s_axi_awaddr[5]} inputs \
  aw_low_n    INVx1   {gate:aw_low} inputs \
  aw_bit0     OAI21x1 {gate:aw_both_n port:s_axi_awaddr[3] gate:aw_low_n} output \
  rdata8_n    INVx1   "next:$axi.s_axi_rdata\[8\]" output \
  rdata8      NAND2x1 {term:complement gate:rdata8_n} output \
]

# a patch net longer than this (um) gets spare buffers as repeaters, so that its transition stays within
# the limit on M2 to M4
set repeater_reach 65
set repeater BUFx2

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

# where a term is ORed into a register's next value: its data pin, or back through the buffers, OR gates and
# AND-OR gates that alone feed it, the nearest pin whose net lies on M1 to M4, since that net is routed again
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
    # an OR gate's inputs, and those of an AND-OR gate that stand alone in their group (AO221's C), are
    # ORed straight into its output
    if {![regexp {^(OR|AO)\d} $master]} {
      error "the data of $name comes from $master [$inst getName] on wires above M4"
    }
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
    if {[string match AO* $master]} {
      set groups {}
      foreach input $inputs {
        dict incr groups [string index [[$input getMTerm] getName] 0]
      }
      set inputs [lmap input $inputs {
        expr {[dict get $groups [string index [[$input getMTerm] getName] 0]] == 1 ? $input : [continue]}
      }]
    }
    set iterm ""
    foreach input $inputs {
      if {[low_net [$input getNet]]} {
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

# a net of the base that carries a term that the change needs, or its complement, listed by the comparison
# of cones: the one whose driver lies nearest a register's data point, where such terms are used
proc term_net {block polarity} {
  global build data_points_used
  set file [open $build/terms.txt]
  set best ""
  while {[gets $file line] >= 0} {
    lassign $line name kind
    if {$kind ne $polarity} {
      continue
    }
    set net [$block findNet $name]
    lassign [pin_location [$net getFirstOutput]] x y
    set distance ""
    foreach point $data_points_used {
      lassign $point ux uy
      if {$distance eq "" || abs($x - $ux) + abs($y - $uy) < $distance} {
        set distance [expr {abs($x - $ux) + abs($y - $uy)}]
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  close $file
  if {$best eq ""} {
    error "no net carries the $polarity of the term"
  }
  global tapped_terms
  lappend tapped_terms [$best getName]
  return $best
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
    term {
      return [term_net $block $name]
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

# a buffer on the path into the kept register's data pin may feed other loads too (timing repair shares
# one buffer between both), so its own loads are searched as well
proc net_loads_to_move {net keep_register} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"
        || [regexp {^spare_\d+_\d+$} [[$iterm getInst] getName]]} {
      continue
    }
    if {$keep_register ne "" && [feeds_register_data $iterm $keep_register]} {
      set inst [$iterm getInst]
      if {$inst ne $keep_register} {
        lappend loads {*}[net_loads_to_move [output_net $inst] $keep_register]
      }
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc loads_to_move {block target kept} {
  set keep_register [expr {$kept eq "" ? "" : [register_inst $block $kept]}]
  return [net_loads_to_move [source_net $block $target] $keep_register]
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

# places of what a gate reads and of the pins that an output takes over
set outputs {}
set data_points_used {}
foreach {move target output kept} $moves {
  if {$move eq "register"} {
    dict set outputs $output [pin_location [data_point $block $target]]
    lappend data_points_used [dict get $outputs $output]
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

# the gates that feed one output stand together, at the middle of the drivers of all their taps, so that
# no path zigzags between groups
set homes {}
foreach output [dict keys $outputs] {
  set points {}
  foreach {gate kind inputs at} $patch {
    if {[final_output $gate] ne $output || $at eq "output"} {
      continue
    }
    foreach input $inputs {
      if {[string match port:* $input] || [string match register:* $input] || [string match term:* $input]} {
        lappend points [pin_location [[source_net $block $input] getFirstOutput]]
      }
    }
  }
  dict set homes $output [expr {[llength $points] ? [centre $points] : [dict get $outputs $output]}]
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

proc nearest_spare {kind x y} {
  global unused
  if {![dict exists $unused $kind] || ![llength [dict get $unused $kind]]} {
    error "no unused spare $kind is left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $unused $kind] {
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set unused $kind [lsearch -all -inline -not -exact [dict get $unused $kind] $best]
  return [list $best $best_distance]
}

proc spare_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# a spare gate's inputs off its tie net and onto the given nets, in pin order; a used spare and its tie
# net are no longer held out of change
proc wire_spare {inst nets} {
  global added
  set tie_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
      break
    }
  }
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  set index 0
  foreach iterm [$inst getITerms] {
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
    lappend added [list [$net getName] [$inst getName] [[$iterm getMTerm] getName]]
  }
  if {$index != [llength $nets]} {
    error "[$inst getName] has $index inputs, not [llength $nets]"
  }
}

# a net from a place to a gate's place, through spare buffers every repeater_reach or less
proc repeated {net from to name} {
  global block dbu repeater_reach repeater used
  lassign $from x0 y0
  lassign $to x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($distance) / ($repeater_reach * $dbu))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    lassign [nearest_spare $repeater [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] inst
    wire_spare $inst [list $net]
    set net [odb::dbNet_create $block eco_m1_${name}_$index]
    $net setSigType SIGNAL
    [$inst getFirstOutput] connect $net
    note_change $net new
    lappend used [list ${name}_$index $repeater [$inst getName] [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
      [expr {double([lindex [$inst getLocation] 1]) / $dbu}] -]
  }
  return $net
}

# the gates in order, each on the nearest unused spare of its kind to what it reads, or to the pins
# that its output takes over
set gates {}
set used {}
set added {}
foreach {gate kind inputs at} $patch {
  set nets {}
  set points {}
  foreach input $inputs {
    if {$input eq "tie"} {
      lappend nets tie
      continue
    }
    if {[string match gate:* $input]} {
      set source [dict get $gates [string range $input 5 end]]
      lappend nets [dict get $source net]
      lappend points [spare_location [dict get $source inst]]
    } else {
      set net [source_net $block $input]
      lappend nets $net
      lappend points [pin_location [$net getFirstOutput]]
    }
  }
  if {$at eq "output"} {
    lassign [dict get $outputs [final_output $gate]] cx cy
  } else {
    lassign [dict get $homes [final_output $gate]] cx cy
  }
  lassign [nearest_spare $kind $cx $cy] best best_distance
  set place [spare_location $best]

  # inputs from further than the reach, from the patch's own gates or from a tap's driver, go through
  # repeaters; the data point is reached where it stands
  set wired {}
  set index 0
  set point_index 0
  foreach input $inputs {
    set net [lindex $nets $index]
    if {$input ne "tie"} {
      if {![string match next:* $input]} {
        set net [repeated $net [lindex $points $point_index] $place ${gate}_in$index]
      }
      incr point_index
    }
    lappend wired $net
    incr index
  }
  wire_spare $best $wired
  set output [odb::dbNet_create $block eco_m1_$gate]
  $output setSigType SIGNAL
  [$best getFirstOutput] connect $output
  note_change $output new
  dict set gates $gate [dict create inst $best net $output]
  lappend used [list $gate $kind [$best getName] [expr {double([lindex [$best getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$best getLocation] 1]) / $dbu}] [expr {double($best_distance) / $dbu}]]
}

# the patch's outputs to their loads
set lost_pins {}
foreach {move target output kept} $moves {
  set net [dict get $gates $output net]
  if {$move eq "register"} {
    set iterm [data_point $block $target]
    note_change [$iterm getNet] lost
    dict lappend lost_pins [[$iterm getNet] getName] $iterm
    $iterm disconnect
    $iterm connect $net
    continue
  }
  set moved 0
  foreach iterm [loads_to_move $block $target $kept] {
    note_change [$iterm getNet] lost
    dict lappend lost_pins [[$iterm getNet] getName] $iterm
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  if {!$moved} {
    error "no load of $target was moved to $output"
  }
  puts "$target: $moved loads moved to eco_m1_$output"
}

# a wire as single pieces: a segment, a via or a patch, each with its layer and its boxes on every layer it
# touches. Only the flat form that the router writes is read
proc wire_pieces {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set pieces {}
  set point {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set point {}
      }
      4 {
        set next [$decoder getPoint]
        if {[llength $point]} {
          lassign $point x1 y1
          lassign $next x2 y2
          set half [expr {[$layer getWidth] / 2}]
          set box [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
          lappend pieces [dict create kind segment layer $layer points [list $point $next] boxes [list $box]]
        }
        set point $next
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        set boxes [lmap box [$via getBoxes] {list [$box getTechLayer] [expr {[$box xMin] + $x}] \
          [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]}]
        lappend pieces [dict create kind [expr {$op == 6 ? "via" : "techvia"}] layer $layer points [list $point] \
          via $via boxes $boxes]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      8 {
        lassign [$decoder getRect] dx1 dy1 dx2 dy2
        lassign $point x y
        lappend pieces [dict create kind rect layer $layer points [list $point] offsets [list $dx1 $dy1 $dx2 $dy2] \
          boxes [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]]
      }
      9 - 10 {}
      12 {
        break
      }
      default {
        error "[$net getName]: wire record $op (a junction, an extension or a rule) is not read here"
      }
    }
  }
  return $pieces
}

proc boxes_touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc pieces_touch {a b} {
  foreach box_a [dict get $a boxes] {
    foreach box_b [dict get $b boxes] {
      if {[boxes_touch $box_a $box_b]} {
        return 1
      }
    }
  }
  return 0
}

# a pin's boxes: its bounding box on each layer of its shapes
proc pin_boxes {iterm} {
  set bbox [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [$box getTechLayer] 1
    }
  }
  return [lmap layer [dict keys $layers] {list $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]}]
}

proc touches_pin {piece iterm} {
  foreach box [dict get $piece boxes] {
    foreach pin [pin_boxes $iterm] {
      if {[boxes_touch $box $pin]} {
        return 1
      }
    }
  }
  return 0
}

# whether the pieces still join every pin
proc pins_joined {pieces iterms} {
  if {![llength $iterms]} {
    return 1
  }
  set reached {}
  set queue {}
  foreach index [lsearch -all -exact [lmap piece $pieces {touches_pin $piece [lindex $iterms 0]}] 1] {
    dict set reached $index 1
    lappend queue $index
  }
  while {[llength $queue]} {
    set queue [lassign $queue index]
    for {set other 0} {$other < [llength $pieces]} {incr other} {
      if {![dict exists $reached $other] && [pieces_touch [lindex $pieces $index] [lindex $pieces $other]]} {
        dict set reached $other 1
        lappend queue $other
      }
    }
  }
  foreach iterm [lrange $iterms 1 end] {
    set found 0
    dict for {index flag} $reached {
      if {[touches_pin [lindex $pieces $index] $iterm]} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc held_piece {piece} {
  global layers_held
  foreach box [dict get $piece boxes] {
    if {[[lindex $box 0] getName] in $layers_held} {
      return 1
    }
  }
  return 0
}

# a net that lost pins but has wires from V4 up keeps them: the branch that led to the lost pins alone is cut
# back on M1 to M4, piece by piece from each lost pin, while the other pins stay joined. Where the branch
# came down from V4 or above, that part stays as a stub. The net keeps the rest of its wiring
proc trim_wire {net lost} {
  global layers_held added
  set pieces [wire_pieces $net]
  # pins that the net gains have no wire yet
  set new_pins [lmap entry $added {expr {[lindex $entry 0] eq [$net getName] ? [join [lrange $entry 1 2] /] : [continue]}}]
  set kept_pins [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $new_pins ? [continue] : $iterm}
  }]
  if {[llength [$net getBTerms]]} {
    error "[$net getName] is a port net, which the change may not cut"
  }
  set removed {}
  set candidates {}
  foreach iterm $lost {
    for {set index 0} {$index < [llength $pieces]} {incr index} {
      if {[touches_pin [lindex $pieces $index] $iterm]} {
        lappend candidates $index
      }
    }
  }
  while {[llength $candidates]} {
    set candidates [lassign $candidates index]
    if {[dict exists $removed $index]} {
      continue
    }
    set piece [lindex $pieces $index]
    if {[lsearch -exact [lmap iterm $kept_pins {touches_pin $piece $iterm}] 1] >= 0} {
      continue
    }
    set rest {}
    for {set other 0} {$other < [llength $pieces]} {incr other} {
      if {$other != $index && ![dict exists $removed $other]} {
        lappend rest [lindex $pieces $other]
      }
    }
    if {![pins_joined $rest $kept_pins]} {
      continue
    }
    # the branch's wires from V4 up stay as a stub, with the M1 to M4 pieces that land on them
    if {[held_piece $piece]} {
      continue
    }
    set landing 0
    foreach other $rest {
      if {[held_piece $other] && [pieces_touch $piece $other]} {
        set landing 1
        break
      }
    }
    if {$landing} {
      continue
    }
    dict set removed $index 1
    for {set other 0} {$other < [llength $pieces]} {incr other} {
      if {![dict exists $removed $other] && [pieces_touch $piece [lindex $pieces $other]]} {
        lappend candidates $other
      }
    }
  }
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    foreach iterm $lost {
      if {![dict exists $removed $index] && [touches_pin [lindex $pieces $index] $iterm]} {
        error "[$net getName] still reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] after the cut"
      }
    }
  }

  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    if {[dict exists $removed $index]} {
      continue
    }
    set piece [lindex $pieces $index]
    $encoder newPath [dict get $piece layer] ROUTED
    foreach point [dict get $piece points] {
      $encoder addPoint {*}$point
    }
    switch [dict get $piece kind] {
      via {
        $encoder addVia [dict get $piece via]
      }
      techvia {
        $encoder addTechVia [dict get $piece via]
      }
      rect {
        $encoder addRect {*}[dict get $piece offsets]
      }
    }
  }
  $encoder end
  return [dict size $removed]
}

# the wiring of a changed net: one that lost pins or is new is routed again on M1 to M4, so its old wires
# must lie there, but for a net with wires from V4 up, which is cut back; one that gained pins keeps its
# wires and gains a branch
set report [open $build/changed_nets.txt w]
dict for {name kind} $changed {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  set high [lmap layer $layers {expr {$layer in $layers_held ? $layer : [continue]}}]
  if {$kind eq "lost" && [llength $high]} {
    set count [trim_wire $net [dict get $lost_pins $name]]
    puts "$name: cut back by $count pieces of wire, keeps its wires on [join $high]"
    # one that gained other pins as well then gains its branch as any other
    set kind [expr {[lsearch -index 0 $added $name] >= 0 ? "gained" : "trimmed"}]
  } elseif {$kind ne "gained" && [$net getWire] ne "NULL"} {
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

# the internal nets that the change taps, whose paths sign-off must time again
set file [open $build/taps.txt w]
foreach name [lsort -unique $tapped_terms] {
  puts $file $name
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
