# View settings of layout_image.tcl

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Signal and clock wires, no supply
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true

# Slices: read, write, ingest, accumulators, phase
set index 0
foreach pattern {*rd_word* *wr_word* *ing_word_q* *acc_?_q* *phase_q*} {
  select -type Inst -name $pattern -highlight $index
  incr index
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}] $::env(IMAGE)
exit
