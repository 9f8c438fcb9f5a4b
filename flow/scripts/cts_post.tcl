# Constraints again, SRAM clocks and timing repair after the tree

source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]

# Constraints with the built tree
# Port budgets count from the mean register arrival, which only the built tree gives.
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins [clock_detached_srams $block]
}
clock_attach_srams $block $::sram_clock_pins clk
puts "cts_post: SRAM clock arrivals before repair"
clock_report_srams $block clk

# Timing repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "cts_post: SRAM clock arrivals after repair"
clock_report_srams $block clk
report_worst_slack -max
report_worst_slack -min
report_tns
