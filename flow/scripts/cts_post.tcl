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

# Spare flops
# They join the tree ahead of the long-net split, so that the split sees their buffers' load.
# Seven spare buffers can take a leaf net from 99 ps to 127 ps of sink slew.
lassign [clock_attach_spares $block] spares buffered farthest longest
puts [format "cts_post: %d spare flops on the ungated tree, %d buffers (at most %d spares, %.1f um from the buffer at most) for those further than %.0f um, the others at most %.1f um from a register of their leaf" \
  $spares $buffered $::clock_spare_fanout $longest $::clock_spare_reach $farthest]
estimate_parasitics -placement

# Long nets of the ungated tree get a buffer for their far sinks (clock_split_far in
# clock_tree.tcl), ahead of the far-register move, which then measures from the new buffers.
lassign [clock_split_far $block clk] split buffers moved over
puts "cts_post: $split long tree nets split with $buffers buffers, $moved drivers moved to their sinks, $over net and corner slews over $::clock_split_slew ps"

# Registers on nets above the leaf level, the split's moved drivers' nets included, move to a leaf
lassign [clock_lower_registers $block clk] upper moved buffered
puts "cts_post: $upper tree nets above the leaf level drove registers; $moved registers moved to a leaf, $buffered given a buffer of their own"

# Registers that the builder hung on a leaf buffer more than 60 um away move to a near leaf of the
# ungated tree, since such a wire breaks sign-off's clock slew at TT.
lassign [clock_rehang_far $block clk 60.0] moved buffered
puts "cts_post: $moved far registers moved to a near leaf, $buffered given a buffer of their own"

# Buffers below the clock gates
if {[info exists ::env(CTS_GATED_BUFFER)] && $::env(CTS_GATED_BUFFER) ne ""} {
  set to_mean [expr {[info exists ::env(CTS_GATED_TO_MEAN)] && $::env(CTS_GATED_TO_MEAN) eq "1"}]
  lassign [clock_size_gated $block clk $::env(CTS_GATED_BUFFER) $::env(CTS_GATED_ROOTS) $to_mean] branches resized early late retapped
  puts [format "cts_post: %d buffers below %d clock gates set to %s, %d early gate copies on later taps, branches moved %+.1f to %+.1f ps" \
    $resized $branches $::env(CTS_GATED_BUFFER) $retapped $early $late]
}

# Branches moved to other taps until the latest register arrival and the spread of arrivals lie
# 10 ps inside the clock check's limits at SS (400 ps and 80 ps), at most 16 steps. This goes
# ahead of the SRAM attach, which measures the launch registers' arrival. Only with
# CLOCK_TRIM = 1, which is off by default (runs/r11_clock_trim.rst).
if {[info exists ::env(CLOCK_TRIM)] && $::env(CLOCK_TRIM) eq "1"} {
  lassign [clock_trim $block clk 390.0 70.0 16] branches moved early late
  puts [format "cts_post: clock trim moved %d of %d branches, registers at %.1f to %.1f ps" $moved $branches $early $late]
} else {
  puts "cts_post: no clock trim (CLOCK_TRIM is not 1)"
}

# Port registers toward the mean
lassign [clock_port_registers $block clk] ports skipped retapped moved ranges
puts "cts_post: $retapped leaves of port registers moved to another tap, $moved of $ports port registers to another leaf ($skipped gated or on a spare buffer left), $ranges from the mean"

# No register on a net above the leaf level once every register move is made
lassign [clock_lower_registers $block clk] upper moved buffered
puts "cts_post: after the register moves, $upper tree nets above the leaf level drove registers; $moved registers moved to a leaf, $buffered given a buffer of their own"

# SRAM clocks
if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins [clock_detached_srams $block]
}
clock_attach_srams $block $::sram_clock_pins clk
puts "cts_post: SRAM clock arrivals before repair"
clock_report_srams $block clk

# Constraints again before repair
# The port references were chosen before the steps above moved registers and branches. A stale
# reference can read 9 ps early at FF and give the input ports that much needless hold.
estimate_parasitics -placement
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

# Timing repair at both corners
source [file join [file dirname [info script]] hold_cells.tcl]
estimate_parasitics -placement
repair_timing_split repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "cts_post: SRAM clock arrivals after repair"
clock_report_srams $block clk
report_worst_slack -max
report_worst_slack -min
report_tns
