# the repair names its hold buffers hold and a number, so they are renamed to the project's prefix
# with a count that goes on from the buffers of earlier stages
proc name_hold_buffers {prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      incr count
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      $inst rename $prefix$count
      incr count
    }
  }
  return $count
}

# hold repair of the ends that miss the margin, by the layout tool's hook where there is one
proc repair_missed_hold {margin} {
  set repair_hold_margin $margin
  if {[info exists ::env(HOLD_HOOK)]} {
    source $::env(HOLD_HOOK)
  } else {
    repair_timing -hold -hold_margin $repair_hold_margin
  }
}

# shift mode times scan_en from its port, so its tree gets slew and hold repair there;
# the other paths were repaired in functional mode, so only ends that miss are taken
proc repair_shift_mode {parasitics margin} {
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -$parasitics
  repair_design -slew_margin $::shift_slew_margin
  repair_missed_hold $margin
  read_sdc $::env(SDC)
}

# scan_en ends below their own hold margin in shift mode get delay buffers ahead of them, by the net that
# feeds them, until they meet it; the buffers are named as hold buffers and counted with them
proc delay_scan_enable {parasitics margin buffer} {
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -$parasitics
    set short {}
    set worst ""
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm SE]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set pin [get_pins [$inst getName]/SE]
      set slack [expr {[get_property $pin slack_min] * 1.0}]
      if {$slack < $margin} {
        dict lappend short [[$iterm getNet] getName] [$inst getName]/SE
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {![dict size $short]} {
      break
    }
    puts [format "scan_en round %d: %d ends on %d nets below %.1f ps, the worst at %.1f ps" $round \
      [llength [concat {*}[dict values $short]]] [dict size $short] $margin $worst]
    dict for {net pins} $short {
      insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name hold -net_name scan_delay
    }
  }
  read_sdc $::env(SDC)
}
