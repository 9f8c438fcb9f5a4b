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

# Slices: read, write, ingest, accumulators, phase; or, with IMAGE_NETS, those nets alone, one colour each
set index 0
if {[info exists ::env(IMAGE_NETS)]} {
  # The other nets' wires hidden, so that the highlighted ones stand out over the cells
  gui::set_display_controls "Nets/*" visible false
  foreach net $::env(IMAGE_NETS) {
    select -type Net -name $net -highlight $index
    incr index
  }
} else {
  foreach pattern {*rd_word* *wr_word* *ing_word_q* *acc_?_q* *phase_q*} {
    select -type Inst -name $pattern -highlight $index
    incr index
  }
}
# IMAGE_AREA: x1 y1 x2 y2 in um, the whole block without it
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image {*}$area -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}] $::env(IMAGE)
exit
