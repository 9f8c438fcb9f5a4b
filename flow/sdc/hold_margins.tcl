# Hold margins of the flow's own mode, by capturing register

# Each class's margin is the worst difference between the global-routing stage's estimate and
# sign-off's extraction on a routed block, over the class's endpoints within 30 ps of sign-off's
# slack, plus the 6 ps goal (runs/t72_hold_gap.rst). Scan-ins behind hops over the stitcher's
# 40 um cap are left out. The tree repairs to the same margins, because its placement estimate
# flatters some port paths by up to 44 ps. The route stage repairs again on global routes and
# stops on any endpoint below its margin. A margin rides on the clock pins as hold uncertainty
# above sign-off's 8 ps, and the repair itself runs with no margin, so no register counts one
# twice. Output ports and registers outside the classes take the clock's own uncertainty. On the
# routed block (the swap ECO on the flow's own extraction) hold is judged as sign-off judges it.
set hold_stage [expr {[info exists ::env(FLOW_HOLD_STAGE)] ? $::env(FLOW_HOLD_STAGE) : "tree"}]
set hold_margins [dict create \
  margins {other 17.1 ingest 21.8 result 13.6 scan_in 33.9 sram 19.0} \
  routed {other 0 ingest 0 result 0 scan_in 0 sram 0}]
if {$hold_stage in {tree route}} {
  set margin [dict get $hold_margins margins]
} elseif {$hold_stage eq "routed"} {
  set margin [dict get $hold_margins routed]
} else {
  error "hold_margins.tcl: unknown stage $hold_stage"
}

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
# Before the chains are stitched no register captures from scan_in, so that class may be empty.
proc hold_port_clock_pins {ports} {
  set registers [get_fanout -from [get_ports $ports] -endpoints_only -only_cells -flat]
  return [get_pins -quiet -of_objects $registers -filter "is_register_clock"]
}
set ingest_clock_pins [hold_port_clock_pins {grid_tdata[*] grid_tvalid grid_tlast}]
set result_clock_pins [hold_port_clock_pins res_tready]
set scan_clock_pins [hold_port_clock_pins {scan_in[*]}]
if {[llength $ingest_clock_pins] < 130 || [llength $result_clock_pins] < 60} {
  error "hold_margins.tcl: [llength $ingest_clock_pins] ingest and [llength $result_clock_pins] res_tready register clock pins found"
}

# A register behind more than one kind of port takes the largest margin, so the classes go on
# from the smallest margin up.
set classes [lsort -real -index 1 [list \
  [list ingest [dict get $margin ingest] $ingest_clock_pins] \
  [list result [dict get $margin result] $result_clock_pins] \
  [list scan_in [dict get $margin scan_in] $scan_clock_pins]]]
foreach class $classes {
  lassign $class name value pins
  if {[llength $pins] > 0} {
    hold_margin_pins $pins $value
  }
}
puts "hold_margins.tcl: $hold_stage margins [join $margin { }] ps over 8 ps, on [llength $ingest_clock_pins] ingest, [llength $result_clock_pins] res_tready and [llength $scan_clock_pins] scan-in register clock pins and 8 SRAMs"
