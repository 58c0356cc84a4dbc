set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
source $flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design resolver
read_sdc $::env(SDC)

# outline
# the L is the bounding rectangle less its south-east quarter (x > W/4, y < H/3), which belongs to the
# neighbouring block; a derivative in a rectangle (outline rectangle) has die and core as plain rectangles.
# The pins' stretches are those of the L whose bounding width is pin_outline_width, so that every pin
# that the L's edges hold stands in the rectangle where it stands in the L
if {![info exists outline]} {
  set outline L
}
if {![info exists pin_outline_width]} {
  set pin_outline_width $die_width
}
set notch_x [expr {$pin_outline_width / 4}]
set notch_y [expr {$die_height / 3}]
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_bottom $core_margin
set north_bottom [expr {$notch_y + $core_margin}]
set leg_right [expr {$notch_x - $core_margin}]
set block [ord::get_db_block]
switch $outline {
  L {
    initialize_floorplan -site $site \
      -die_area [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height] \
      -core_area [list $core_left $core_bottom $leg_right $core_bottom $leg_right $north_bottom \
                       $core_right $north_bottom $core_right $core_top $core_left $core_top]
    source $platform/openRoad/make_tracks.tcl

    # notch keep-out on every layer
    set dbu [$block getDefUnits]
    set notch [list [expr {round($notch_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]]
    odb::dbBlockage_create $block {*}$notch
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch
      }
    }
  }
  rectangle {
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
      -core_area [list $core_left $core_bottom $core_right $core_top]
    source $platform/openRoad/make_tracks.tcl
  }
  default {
    error "outline $outline is neither L nor rectangle"
  }
}

# memories, listed by master in name order
proc memories_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no instance of $master"
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

set macro_top [expr {$core_top - $macro_top_gap}]

# session table: four pairs along the north edge from the west end, pins facing the pair's channel
lassign [master_size fakeram7_2048x39] session_width session_height
set x [expr {$core_left + $session_west_gap}]
set session_y [expr {$macro_top - $session_height}]
foreach {west east} [memories_of fakeram7_2048x39] {
  place_macro -macro_name $west -location [list $x $session_y] -orientation MY
  set x [expr {$x + $session_width + $session_pair_channel}]
  place_macro -macro_name $east -location [list $x $session_y] -orientation R0
  set x [expr {$x + $session_width + $session_pair_gap}]
}
set session_east [expr {$x - $session_pair_gap}]

# adjacency banks: two columns of four, pins facing the walker channel between them
lassign [master_size fakeram_256x64] bank_width bank_height
set adjacency [memories_of fakeram_256x64]
set west_column [expr {$session_east + $adjacency_west_gap}]
set east_column [expr {$west_column + $bank_width + $walker_channel}]
foreach name [lrange $adjacency 0 3] row {1 2 3 4} {
  place_macro -macro_name $name -location [list $west_column [expr {$macro_top - $row * $bank_height - ($row - 1) * $macro_stack_gap}]] -orientation MY
}
foreach name [lrange $adjacency 4 7] row {1 2 3 4} {
  place_macro -macro_name $name -location [list $east_column [expr {$macro_top - $row * $bank_height - ($row - 1) * $macro_stack_gap}]] -orientation R0
}
set adjacency_bottom [expr {$macro_top - 4 * $bank_height - 3 * $macro_stack_gap}]
set walker_centre [expr {$west_column + $bank_width + $walker_channel / 2}]

# collector: below the east column in the L, below the walker channel in the rectangle, pins toward the channel
lassign [master_size fakeregfile_32x46] collector_width collector_height
set collector_y [expr {$adjacency_bottom - 2 * $macro_halo - $collector_height}]
set x [expr {$outline eq "L" ? $east_column : $walker_centre - $collector_width - $macro_halo}]
foreach name [memories_of fakeregfile_32x46] {
  place_macro -macro_name $name -location [list $x $collector_y] -orientation R0
  set x [expr {$x + $collector_width + 2 * $macro_halo}]
}

lassign [master_size fakeram7_256x256] encap_width encap_height
if {$outline eq "L"} {
  # encapsulation: a 2x2 block at the north-east, pins facing the east edge
  set encap_east [expr {$core_right - $result_strip - $encap_width}]
  set encap_west [expr {$encap_east - $encap_column_gap - $encap_width}]
  if {$encap_west < $east_column + $bank_width + 2 * $macro_halo} {
    error "the encapsulation block overlaps the adjacency banks"
  }
  foreach name [memories_of fakeram7_256x256] location [list \
      [list $encap_west [expr {$macro_top - $encap_height}]] [list $encap_west [expr {$macro_top - 2 * $encap_height - $macro_stack_gap}]] \
      [list $encap_east [expr {$macro_top - $encap_height}]] [list $encap_east [expr {$macro_top - 2 * $encap_height - $macro_stack_gap}]]] {
    place_macro -macro_name $name -location $location -orientation MY
  }
} else {
  # encapsulation: a row along the south edge at its east end, as two pairs whose pins face the pair's
  # channel, as the session pairs do, so that no macro's buses cross another of the row
  set encap_y [expr {$core_bottom + $macro_top_gap}]
  set x [expr {$core_right - 4 * $encap_width - 2 * $encap_pair_channel - $session_pair_gap}]
  if {$x < $core_left || $encap_y + $encap_height + 2 * $macro_halo > $collector_y} {
    error "the encapsulation row does not fit below the collector"
  }
  foreach {west east} [memories_of fakeram7_256x256] {
    place_macro -macro_name $west -location [list $x $encap_y] -orientation MY
    set x [expr {$x + $encap_width + $encap_pair_channel}]
    place_macro -macro_name $east -location [list $x $encap_y] -orientation R0
    set x [expr {$x + $encap_width + $session_pair_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# each group is spread evenly over its stretch of edge, in name order
proc place_ports {names edge from to} {
  global die_width die_height pin_horizontal_layer pin_vertical_layer
  set step [expr {double($to - $from) / [llength $names]}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $along]; set layer $pin_horizontal_layer }
      east { set location [list $die_width $along]; set layer $pin_horizontal_layer }
      south { set location [list $along 0]; set layer $pin_vertical_layer }
      north { set location [list $along $die_height]; set layer $pin_vertical_layer }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# rst_n sits right beside req_ready, since rst_n gates req_ready with only 79 ps between the two ports
place_ports [port_names req_valid req_ready rst_n req_data*] west [expr {$north_bottom + 1}] [expr {$session_y - 1}]
place_ports [port_names res_valid res_ready res_data*] east [expr {$north_bottom + 1}] [expr {$core_top - 1}]
set axi [port_names s_axi_*]
set middle [expr {[llength $axi] / 2}]
place_ports [concat [lrange $axi 0 $middle-1] aclk [lrange $axi $middle end]] south [expr {$core_left + 1}] [expr {$leg_right - 1}]
place_ports [port_names scan_en scan_in* scan_out*] west [expr {$core_bottom + 1}] [expr {$notch_y - 1}]
place_ports clk north [expr {$walker_centre - 1}] [expr {$walker_centre + 1}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# taps, with rows cut around the memories
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
