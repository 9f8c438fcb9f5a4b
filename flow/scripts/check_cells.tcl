# Threshold-voltage mix and utilization on any database from clock tree synthesis onwards

set slvt_limit 32.0
set utilization_limit 70.0

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
  puts "FAIL no database in ODB_FILE"
  puts "CELLS FAIL"
  exit 1
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts "Cell check of $::env(ODB_FILE)"

# Count by threshold voltage
# Taps, fillers and decaps carry no logic, so they stay out of the count and the cell area.
set vt_counts [dict create SLVT 0 LVT 0 RVT 0]
set physical [dict create]
set unknown [dict create]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
    dict incr physical $kind
    if {$kind eq "TAPCELL"} {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    dict incr vt_counts [dict get {SL SLVT L LVT R RVT} $suffix]
  } else {
    dict incr unknown $name
  }
}

set total [tcl::mathop::+ {*}[dict values $vt_counts]]
set left_out {}
foreach kind {TAPCELL FILLER DECAP} {
  lappend left_out "$kind* [expr {[dict exists $physical $kind] ? [dict get $physical $kind] : 0}]"
}
puts "     $total standard cells, left out: [join $left_out {, }]"
if {$total == 0} {
  fail "no standard cells found"
} else {
  foreach vt {RVT LVT SLVT} {
    set count [dict get $vt_counts $vt]
    puts [format "     %-4s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  set slvt_share [expr {100.0 * [dict get $vt_counts SLVT] / $total}]
  set figure [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $slvt_share $total $slvt_limit]
  if {$slvt_share <= $slvt_limit} {
    pass $figure
  } else {
    fail $figure
  }
}
dict for {name count} $unknown {
  fail "$count instances of $name have no Vt suffix"
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "     standard cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  [expr {$cell_area / $area_unit}] [expr {$tap_area / $area_unit}] \
  [expr {$macro_area / $area_unit}] [expr {$core_area / $area_unit}]]
if {$core_area <= 0} {
  fail "core area is empty"
} else {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set figure [format "utilization %.2f%% (cells, taps and macros over the core, limit %.0f%%)" \
    $utilization $utilization_limit]
  if {$utilization <= $utilization_limit} {
    pass $figure
  } else {
    fail $figure
  }
}

if {$failures > 0} {
  puts "CELLS FAIL"
  exit 1
}
puts "CELLS PASS"
