# Hold margins of the global-routing stage, and hold repair with the delay cells

# The stage reads the tree's written SDC, which holds the tree's margins.
set ::env(FLOW_HOLD_STAGE) route
source $::env(HOLD_MARGINS_TCL)

source [file join [file dirname [info script]] hold_cells.tcl]
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper {args} {
    if {[llength $args] > 0} {
      return [repair_timing_stock {*}$args]
    }
    repair_timing_split repair_timing_stock
  }
}
