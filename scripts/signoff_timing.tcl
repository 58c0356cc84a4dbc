# the layout with one corner of a sign-off run: its Liberty list, constraints as written back and extraction.
# Needs run, mode and corner set, and DEF (and optionally SPEF) in the environment
# inputs of the sign-off run for this mode and corner
set timing $run/timing/$mode/$corner
set sdc $timing/effective.sdc
set spef [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "$run/parasitics/$corner.spef"}]
foreach file [list $::env(DEF) $timing/sta.tcl $sdc $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF)

# The Liberty list is taken from the sign-off's own session script, because its copies of the
# sequential libraries drop the enable condition on the clock gates' clock arcs.
set file [open $timing/sta.tcl]
set text [read $file]
close $file
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> quoted]} {
  error "no Liberty list in $timing/sta.tcl"
}
set libraries [lmap {match name} [regexp -all -inline {"([^"]+)"} $quoted] { set name }]
if {![llength $libraries]} {
  error "empty Liberty list in $timing/sta.tcl"
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}

# a command whose warnings fail the session, returning what it printed
proc strictly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$args: $message"
  }
  if {[regexp {\[(WARNING|ERROR) [^\n]*} $text line]} {
    error "[lindex $args end]: $line"
  }
  return $text
}

# The constraints as written back by the sign-off are in ns and fF, which the loads and delays
# would otherwise be read in the library's ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
strictly read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# sign-off extraction, read after the constraints
strictly read_spef $spef

# Outputs that drive nothing (unused memory read bits) have no parasitics, and every other driver must.
set annotation [strictly report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "[llength $bare] loaded drivers without parasitics in $spef, such as [lindex $bare 0]"
}

