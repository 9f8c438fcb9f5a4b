# Constraints for the Liberty views: func mode on the built tree, without port drivers

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# write_timing_model adds a port's driving cell into every arc from that port, so the clock's
# BUFx4 would add about 25 ps to each setup and clock-to-output figure. We therefore read the
# block's SDC with set_driving_cell left out, and the top times its own drivers.
rename ::set_driving_cell ::set_driving_cell_of_block
proc ::set_driving_cell {args} {}
source [file join [file dirname [info script]] .. dulcimer_sic.sdc]
rename ::set_driving_cell {}
rename ::set_driving_cell_of_block ::set_driving_cell
