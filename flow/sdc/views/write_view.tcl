# Liberty or mode SDC of the final layout, with one corner's libraries loaded

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set view $::env(VIEW_FILE)
set corner $::env(CORNERS)
set sdc_dir [file dirname [file dirname [file normalize [info script]]]]

if {[file extension $view] eq ".lib"} {
  # Timing model
  read_sdc [file join $sdc_dir views dulcimer_sic_model.sdc]
  set_propagated_clock [all_clocks]
  foreach clock {clk ring_clk} {
    puts [format "%s mean arrival at its registers: %.1f ps" $clock [mean_clock_arrival $clock]]
  }
  write_timing_model -scene $corner -library_name [file rootname [file tail $view]] $view
} else {
  # Constraints of one mode as sign-off reads them
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc [file join $sdc_dir dulcimer_sic.sdc]
  set_propagated_clock [all_clocks]
  write_sdc $view
}
