set flow [file dirname [info script]]
source $flow/settings.tcl
set build $::env(BUILD)

source $flow/libraries.tcl
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flops to their scan twins, which keep D, CLK and QN and add SE and SI
# the twin has more pins, so each flop is made anew under its own name
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(.*)$} $master -> kind vt
  if {![dict exists $scan_swap $kind]} {
    error "no scan twin for $master ([$inst getName])"
  }
  set twin [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
}
set swapped [llength $flops]
puts "scan flops: $swapped"

# every clock gate opens on scan_en, also those that synthesis tied off
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $enable disconnect
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend ties [$driver getInst]
    }
  }
  $enable connect $scan_enable
}

# tie cells left without a load
foreach inst [lsort -unique $ties] {
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match DHL* [[$inst getMaster] getName]] || [string match DLL* [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
