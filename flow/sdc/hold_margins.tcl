# Hold margins of the flow's own mode, by capturing register

# Each class's margin is the worst difference between the stage's estimate and sign-off's
# extraction in run r16, over the class's endpoints within 30 ps of sign-off's slack, plus the
# 6 ps goal (runs/r16_hold_gap.rst). Scan-ins over the stitcher's 40 um hop cap are left out,
# since the stitcher no longer makes them. The margin rides on the clock pins as hold uncertainty
# above sign-off's 8 ps, and the repair itself runs with no margin, so no register counts one
# twice. Output ports and registers outside the classes take the clock's own uncertainty. On the
# routed block (the swap ECO on the flow's own extraction) hold is judged as sign-off judges it.
set hold_stage [expr {[info exists ::env(FLOW_HOLD_STAGE)] ? $::env(FLOW_HOLD_STAGE) : "tree"}]
set hold_margins [dict create \
  tree  {other 16.6 ingest 19.5 result 11.2 sram 13.4} \
  route {other 16.7 ingest 16.9 result 13.9 sram 14.4} \
  routed {other 0 ingest 0 result 0 sram 0}]
if {![dict exists $hold_margins $hold_stage]} {
  error "hold_margins.tcl: unknown stage $hold_stage"
}
set margin [dict get $hold_margins $hold_stage]

set_clock_uncertainty -hold [expr {8 + [dict get $margin other]}] [all_clocks]

# Pin uncertainty from an earlier reading stays when the constraints are read again, and the
# registers behind the ports change once the chains are stitched.
set register_clock_pins [all_registers -clock_pins]
if {[llength $register_clock_pins] > 0} {
  unset_clock_uncertainty -setup -hold $register_clock_pins
}

# Pin uncertainty replaces the clock's, so setup is set again at the clock's 30 ps.
proc hold_margin_pins {pins margin} {
  set_clock_uncertainty -setup 30 $pins
  set_clock_uncertainty -hold [expr {8 + $margin}] $pins
}

set sram_clock_pins [get_pins -quiet u_ram/u_sram_*/u_mem/clk]
if {[llength $sram_clock_pins] != 8} {
  error "hold_margins.tcl: [llength $sram_clock_pins] SRAM clock pins found, not 8"
}
hold_margin_pins $sram_clock_pins [dict get $margin sram]

# Registers that capture from an input port on clk
set ingest_registers [get_fanout -from [get_ports {grid_tdata[*] grid_tvalid grid_tlast scan_in[*]}] \
  -endpoints_only -only_cells -flat]
set result_registers [get_fanout -from [get_ports res_tready] -endpoints_only -only_cells -flat]
set ingest_clock_pins [get_pins -quiet -of_objects $ingest_registers -filter "is_register_clock"]
set result_clock_pins [get_pins -quiet -of_objects $result_registers -filter "is_register_clock"]
if {[llength $ingest_clock_pins] < 130 || [llength $result_clock_pins] < 60} {
  error "hold_margins.tcl: [llength $ingest_clock_pins] ingest and [llength $result_clock_pins] res_tready register clock pins found"
}

# A register behind both kinds of port takes the larger margin.
set ingest_margin [dict get $margin ingest]
set result_margin [dict get $margin result]
if {$ingest_margin >= $result_margin} {
  hold_margin_pins $result_clock_pins $result_margin
  hold_margin_pins $ingest_clock_pins $ingest_margin
} else {
  hold_margin_pins $ingest_clock_pins $ingest_margin
  hold_margin_pins $result_clock_pins $result_margin
}
puts "hold_margins.tcl: $hold_stage margins [join $margin { }] ps over 8 ps, on [llength $ingest_clock_pins] ingest and [llength $result_clock_pins] res_tready register clock pins and 8 SRAMs"
