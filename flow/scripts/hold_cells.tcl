# Timing repair with delay cells for hold

# HOLD_REPAIR_CELLS come off the dont-use list only while hold is repaired, so that setup and
# electrical repair never size or insert a delay cell. Without the setting this is the flow's
# own repair_timing_helper.
proc repair_timing_split {repair} {
  set cells [expr {[info exists ::env(HOLD_REPAIR_CELLS)] ? $::env(HOLD_REPAIR_CELLS) : ""}]
  if {$cells eq ""} {
    $repair
    return
  }
  $repair -setup
  unset_dont_use $cells
  $repair -hold
  set_dont_use $cells

  # The resizer inserts only the delay cell it rates best (HB4xp67) and passes over
  # endpoints whose setup has no room for its delay, so those get the stock buffers after it.
  $repair -hold
}
