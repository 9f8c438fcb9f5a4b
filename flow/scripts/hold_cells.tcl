# Timing repair with delay cells for hold alone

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
}
