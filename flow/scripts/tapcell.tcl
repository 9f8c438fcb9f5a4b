# Taps and end caps of dulcimer_sic

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows without taps
# Short row segments beside a macro can come out of tapcell without a single tap, so we
# count the taps on every row and stop here if one has none.
set block [ord::get_db_block]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set bare {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend bare [$row getName]
  }
}
puts "Rows: [llength [$block getRows]], without a tap: [llength $bare]"
if {$bare ne {}} {
  error "rows without a tap: [lrange $bare 0 9]"
}
