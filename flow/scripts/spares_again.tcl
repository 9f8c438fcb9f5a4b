# Spare groups removed from a saved global placement and placed again by spares.tcl

read_db $::env(SPARES_BASE)
set block [ord::get_db_block]

# Tie nets first, since a dont_touch net keeps its pins
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "spares_again: $removed spare cells removed from $::env(SPARES_BASE)"

uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
write_db $::env(SPARES_OUT)
