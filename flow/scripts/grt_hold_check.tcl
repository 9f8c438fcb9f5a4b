# Hold stop of the route stage on a saved global-routing database (GRT_HOLD_ODB)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(GRT_HOLD_ODB)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -global_routing

set ::clock_tree_built 1
set ::env(FLOW_HOLD_STAGE) route
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set ::grt_hold_standalone 1
source [file join [file dirname [info script]] grt_post.tcl]
