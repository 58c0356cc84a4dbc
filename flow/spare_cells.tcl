# spare cells for metal-only changes, placed after global placement and legalized with the rest
# sourced by the global placement stage when spare_pitch is set

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {int(ceil(double([$core xMax] - $x0) / $pitch))}]
set rows [expr {int(ceil(double([$core yMax] - $y0) / $pitch))}]

# row area of each bin, so that bins over memories and the notch get nothing
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set bin_y [expr {([$box yMin] - $y0) / $pitch}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [$box xMin]
  while {$x < [$box xMax]} {
    set bin_x [expr {($x - $x0) / $pitch}]
    set bin_end [expr {$x0 + ($bin_x + 1) * $pitch}]
    set end [expr {min($bin_end, [$box xMax])}]
    dict incr free "$bin_x $bin_y" [expr {($end - $x) * $height}]
    set x $end
  }
}

# standard-cell area and its centre in each bin
set area {}
set moment_x {}
set moment_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin "[expr {($cx - $x0) / $pitch}] [expr {($cy - $y0) / $pitch}]"
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict set area $bin [expr {[dict exists $area $bin] ? [dict get $area $bin] + $cell_area : $cell_area}]
  dict set moment_x $bin [expr {([dict exists $moment_x $bin] ? [dict get $moment_x $bin] : 0.0) + $cell_area * $cx}]
  dict set moment_y $bin [expr {([dict exists $moment_y $bin] ? [dict get $moment_y $bin] : 0.0) + $cell_area * $cy}]
}

# one group at the centre of the logic of every bin with rows, two where the cells fill more than spare_dense of the rows
set sites {}
dict for {bin row_area} $free {
  if {$row_area < $spare_min_rows * $pitch * $pitch} {
    continue
  }
  lassign $bin bin_x bin_y
  set left [expr {$x0 + $bin_x * $pitch}]
  set bottom [expr {$y0 + $bin_y * $pitch}]
  if {[dict exists $area $bin]} {
    set cx [expr {[dict get $moment_x $bin] / [dict get $area $bin]}]
    set cy [expr {[dict get $moment_y $bin] / [dict get $area $bin]}]
    set density [expr {[dict get $area $bin] / $row_area}]
  } else {
    set cx [expr {$left + $pitch / 2}]
    set cy [expr {$bottom + $pitch / 2}]
    set density 0.0
  }
  if {$density > $spare_dense} {
    set offset [expr {$pitch / 4}]
    lappend sites [list [expr {$cx - $offset}] $cy] [list [expr {$cx + $offset}] $cy]
  } else {
    lappend sites [list $cx $cy]
  }
}

# nearest row to a point, and the point clamped into it
proc nearest_row_point {block x y} {
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 4000)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py [$box xMin]]
      set best_distance $distance
    }
  }
  return $best
}

# groups
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_master [$db findMaster $spare_tie]
set group 0
foreach point $sites {
  lassign $point px py
  lassign [nearest_row_point $block [expr {round($px)}] [expr {round($py)}]] x y row_x
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]

  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set net [odb::dbNet_create $block spare_${group}_low]
  $net setSigType SIGNAL
  [$tie findITerm $spare_tie_pin] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set x [expr {$x + [$tie_master getWidth]}]

  set index 0
  foreach name $spare_mix {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + [$master getWidth]}]
    incr index
  }
  $net setDoNotTouch 1
  incr group
}
# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "spare cells: $group groups of [llength $spare_mix] cells and a tie cell, at a pitch of $spare_pitch um"
