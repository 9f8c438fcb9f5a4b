# Layout picture of a database: slices highlighted, then the routing
# Run as: ODB_FILE=... IMAGE=... QT_QPA_PLATFORM=offscreen openroad -no_init layout_image.tcl

read_db $::env(ODB_FILE)
gui::show "source [file join [file dirname [info script]] layout_image_view.tcl]" false
