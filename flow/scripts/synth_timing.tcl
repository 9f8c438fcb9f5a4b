# Cells per unit, threshold-voltage mix and worst paths at WC on a stage database (TIMING_STAGE)

source $::env(SCRIPTS_DIR)/load.tcl
set stage 2_1_floorplan
if {[info exists ::env(TIMING_STAGE)] && $::env(TIMING_STAGE) ne ""} {
  set stage $::env(TIMING_STAGE)
}
load_design $stage.odb $stage.sdc
if {[string match {[3-9]_*} $stage]} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/timing_$stage.rpt w]

# Cells and area per unit
set unit_cells [dict create]
set unit_area [dict create]
set unit_flops [dict create]
set vt_cells [dict create R 0 L 0 SL 0 macro 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit top
  if {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
  if {[$master isSequential]} {
    dict incr unit_flops $unit
  }
  if {[$master isBlock]} {
    dict incr vt_cells macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_cells $vt
  }
  incr total
}

puts $report "unit                      cells   flops     area_um2"
set area_sum 0.0
foreach unit [lsort [dict keys $unit_cells]] {
  set flops [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]
  puts $report [format "%-24s %7d %7d %12.1f" $unit [dict get $unit_cells $unit] $flops [dict get $unit_area $unit]]
  set area_sum [expr {$area_sum + [dict get $unit_area $unit]}]
}
puts $report [format "%-24s %7d %7s %12.1f" total $total "" $area_sum]

# Threshold-voltage mix
set std_cells [expr {$total - [dict get $vt_cells macro]}]
puts $report ""
foreach vt {R L SL} {
  set count [dict get $vt_cells $vt]
  puts $report [format "%-4s %7d cells %5.1f%%" ${vt}VT $count [expr {100.0 * $count / max($std_cells, 1)}]]
}

# Worst paths at the slow corner
# scan_en reaches every scan flop unbuffered until placement repair, so we leave it out here.
set_false_path -from [get_ports scan_en]
puts $report ""
set paths [find_timing_paths -path_delay max -corner WC -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
puts $report "slack_ps  delay_ps  stages  startpoint -> endpoint"
foreach path $paths {
  set points [get_property $path points]
  set outputs 0
  foreach point $points {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr outputs
    }
  }
  set startpoint [get_property $path startpoint]
  set stages [expr {[string first / [get_full_name $startpoint]] < 0 ? $outputs : $outputs - 1}]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts $report [format "%8.1f  %8.1f  %6d  %s -> %s" [get_property $path slack] $delay $stages \
    [get_full_name $startpoint] [get_full_name [get_property $path endpoint]]]
}
close $report

report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -corner WC -group_path_count 3 -fields {fanout cap slew} -digits 1
puts [read [open $::env(REPORTS_DIR)/timing_$stage.rpt]]
