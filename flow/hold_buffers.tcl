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
