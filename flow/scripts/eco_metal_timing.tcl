# Metal-only ECO: setup at the slow corner (CORNERS=WC) or hold at the fast one (CORNERS=BC) in
# func, on one database and its extraction, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_TIMING_ODB)
read_spef $::env(ECO_TIMING_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {$corner eq "WC"} {
  set check setup
  set delay max
} elseif {$corner eq "BC"} {
  set check hold
  set delay min
} else {
  utl::error FLW 952 "eco: corner $corner is neither WC nor BC"
}
set label $::env(ECO_TIMING_LABEL)
set report [open $::env(ECO_TIMING_REPORT) a]
puts $report [format "%-8s %s worst %s %8.1f ps" $label $corner $check [worst_slack -$delay]]
foreach name $::env(ECO_ENDPOINTS) {
  set pin [get_pins $name]
  set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  if {$path eq ""} {
    utl::error FLW 951 "eco: no $check path ends at $name"
  }
  puts $report [format "%-8s %s %s at %s %8.1f ps" $label $corner $check $name [get_property $path slack]]
}
close $report

report_checks -path_delay $delay -fields {net fanout capacitance slew} -digits 1
foreach name $::env(ECO_ENDPOINTS) {
  report_checks -to [get_pins $name] -path_delay $delay -fields {net fanout capacitance slew} -digits 1
}
