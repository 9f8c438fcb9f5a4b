# Dulcimer-SIC constraints for the func and shift modes and for the flow's own runs (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and runs in mode "flow",
# which is func with scan_en left free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "dulcimer_sic.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold margins in the flow's own mode
# The flow reads copies of this file from its results folder, so the margins come by the path in
# HOLD_MARGINS_TCL where the flow sets it.
if {$sdc_mode eq "flow"} {
  if {[info exists ::env(HOLD_MARGINS_TCL)] && $::env(HOLD_MARGINS_TCL) ne ""} {
    source $::env(HOLD_MARGINS_TCL)
  } else {
    source [file join [file dirname [info script]] hold_margins.tcl]
  }
}

# Scan enable
if {$sdc_mode eq "func"} {
  # scan_en is low in functional operation, so every scan flop loads D.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # scan_en stays high through the whole shift, so every scan flop loads SI.
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own arcs get twice the standard margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean arrival of the capturing clock at its registers
source /opt/signoff/sdc.tcl

# Port references in the flow's own mode
# Sign-off times one corner at a time, each with the register nearest that corner's mean. The
# flow times both corners in one session, where the register nearest both means can read an
# ingest input some 10 ps better in setup than sign-off does and buffer it for hold it already
# has (runs/r07_closure_run.rst). In its own mode the flow takes the slow corner's register for
# setup and the fast corner's for hold.
proc flow_reference {clock side} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] < 2} {
    return [at_mean_arrival $clock]
  }
  set corners [lsort -real -stride 2 -index 1 $means]
  set corner [expr {$side eq "max" ? [lindex $corners end-1] : [lindex $corners 0]}]
  set best ""
  dict for {pin times} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  if {$best eq ""} {
    return [at_mean_arrival $clock]
  }
  return [list -clock $name -reference_pin [lindex $best 1]]
}

if {$sdc_mode eq "flow"} {
  set at_clk [flow_reference clk max]
  set at_clk_min [flow_reference clk min]
} else {
  set at_clk [at_mean_arrival clk]
  set at_clk_min $at_clk
}
set at_ring_clk [at_mean_arrival ring_clk]

# Hold budgets of the clk ports, against their own reference where it differs
set clk_min [list {*}$at_clk_min -min 0]
if {$at_clk_min ne $at_clk} {
  lappend clk_min -add_delay
}

# Grid ingest on clk
set grid_inputs [get_ports {grid_tdata[*] grid_tvalid grid_tlast}]
set_input_delay {*}$at_clk -max 650 $grid_inputs
set_input_delay {*}$clk_min $grid_inputs
set_output_delay {*}$at_clk -max 650 [get_ports grid_tready]
set_output_delay {*}$clk_min [get_ports grid_tready]

# Result stream on clk
set_input_delay {*}$at_clk -max 450 [get_ports res_tready]
set_input_delay {*}$clk_min [get_ports res_tready]
set res_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$at_clk -max 450 $res_outputs
set_output_delay {*}$clk_min $res_outputs

# Register ring on ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$at_ring_clk -max 5000 $ring_inputs
set_input_delay {*}$at_ring_clk -min 0 $ring_inputs
set_output_delay {*}$at_ring_clk -max 5000 $ring_outputs
set_output_delay {*}$at_ring_clk -min 0 $ring_outputs

# Scan ports, half a period of the chain's clock in every mode
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set scan_clk_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_clk -max [expr {$clk_period / 2}] $scan_clk_inputs
set_input_delay {*}$clk_min $scan_clk_inputs
set_output_delay {*}$at_clk -max [expr {$clk_period / 2}] $scan_clk_outputs
set_output_delay {*}$clk_min $scan_clk_outputs
set_input_delay {*}$at_ring_clk -max [expr {$ring_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$at_ring_clk -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_ring_clk -max [expr {$ring_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$at_ring_clk -min 0 [get_ports {scan_out[7]}]

# scan_en in the flow's own mode
# The flow leaves scan_en free so that shift paths get hold repair. Its own changes come only
# with both clocks at the shift period, so we give its setup ten core periods rather than the
# half period above, which no functional path shares.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers. Each is
# launched from its own clock only so that its path counts as constrained.
set_input_delay {*}$at_clk 0 [get_ports rst_n]
set_input_delay {*}$at_ring_clk 0 [get_ports ring_rst_n]
# We bound the wire to the first stage by one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
# Hold has no meaning on an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Commit request into its synchronizer and the shadow it qualifies, which is held while the
# request or acknowledge is high. One core period lets the shadow settle long before the
# synchronized request.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# Commit acknowledge, status request and acknowledge, and the held status word, bounded alike.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same reason in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
