set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)
set mode $::env(MODE)
set stage $::env(STAGE)
set failures {}

source $flow/libraries.tcl
read_db $build/$stage.odb
set block [ord::get_db_block]

# constraints: a name that matches nothing is an error
log_begin $build/checks_${mode}_sdc.log
read_sdc $::env(SDC)
log_end
set file [open $build/checks_${mode}_sdc.log]
set messages [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} [read $file]]
close $file
if {[llength $messages]} {
  lappend failures "constraints: [join $messages {; }]"
}

source $platform/setRC.tcl
estimate_parasitics -placement

# every end timed
check_setup -verbose > $build/checks_${mode}_setup.rpt
set file [open $build/checks_${mode}_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  lappend failures "check_setup: [lindex [split $findings \n] 0]"
}
report_checks -unconstrained -path_delay max -group_path_count 5 > $build/checks_${mode}_paths.rpt

# memories inside the L (or the derivative's rectangle), on the grid, apart and in a legal orientation
set dbu [$block getDefUnits]
set die [$block getDieArea]
if {[info exists outline] && $outline eq "rectangle"} {
  set notch [list [$die xMax] [$die yMin]]
} else {
  set notch [list [expr {[$die xMax] / 4}] [expr {[$die yMax] / 3}]]
}
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "$name is turned [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || ([$box xMax] > [lindex $notch 0] && [$box yMin] < [lindex $notch 1])} {
    lappend failures "$name lies outside the die"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# legal placement
if {[catch {check_placement -verbose -report_file_name $build/checks_${mode}_placement.rpt} message]} {
  lappend failures "placement: $message"
}

# supplies: every supply pin on its net, and each grid joined up
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/checks_${mode}_$net.rpt} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  error "[llength $failures] checks failed in $mode"
}
puts "checks passed in $mode"
