# Sliced registers against their slots, on any database from placement onwards

source [file join [file dirname [info script]] slices.tcl]

if {[info exists ::env(ODB_FILE)]} {
  read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set limit [expr {2.0 * $dbu}]
set slots [slice_slots $block]
set srams [slice_srams $block]

# Expected bits
# Every pin of an SRAM data bus has its register. A column bus and the ingest registers
# must have every bit from 0 up to the highest found.
set expected [dict create]
dict for {lane halves} $srams {
  foreach bus {rd_word_q wr_word_q} pin {rd_out wd_in} {
    dict for {bit y} [slice_pin_heights [dict get $halves a] $pin] {
      dict set expected "$bus $lane" $bit 1
    }
  }
}
set shapes [dict create]
dict for {name slot} $slots {
  lassign $slot x y bus lane bits
  if {$bus in {rd_word_q wr_word_q}} {
    continue
  }
  set key "$bus $lane"
  for {set index 0} {$index < [llength $bits]} {incr index} {
    set top [lindex $bits $index]
    if {![dict exists $shapes $key $index] || [dict get $shapes $key $index] < $top} {
      dict set shapes $key $index $top
    }
  }
}
dict for {key ranges} $shapes {
  set bits {{}}
  foreach index [lsort -integer [dict keys $ranges]] {
    set longer {}
    foreach prefix $bits {
      for {set bit 0} {$bit <= [dict get $ranges $index]} {incr bit} {
        lappend longer [concat $prefix $bit]
      }
    }
    set bits $longer
  }
  foreach bit $bits {
    dict set expected $key [join $bit " "] 1
  }
}

# Distance from the slot
set misses {}
set summary [dict create]
set worst [dict create]
dict for {name slot} $slots {
  lassign $slot slot_x slot_y bus lane bits
  set key "$bus $lane"
  dict unset expected $key [join $bits " "]
  dict incr summary $key
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend misses "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set dy [expr {abs($y - $slot_y)}]
  set distance [expr {hypot($x - $slot_x, $y - $slot_y)}]
  if {![dict exists $worst $key] || $distance > [dict get $worst $key]} {
    dict set worst $key $distance
  }
  if {$dy > $row_height || $distance > $limit} {
    lappend misses [format "%s is %.3f um from its slot at (%.3f, %.3f)" $name \
      [expr {$distance / $dbu}] [expr {$slot_x / double($dbu)}] [expr {$slot_y / double($dbu)}]]
  }
}
dict for {key bits} $expected {
  foreach bit [dict keys $bits] {
    lappend misses "no register for $key bit $bit"
  }
}
set ingest [llength [lsearch -all -glob [dict keys $summary] "ing_word_q *"]]
dict for {lane halves} $srams {
  foreach {bus kind} $::slice_buses {
    if {![dict exists $summary "$bus $lane"]} {
      lappend misses "no register of $bus in lane $lane"
    }
  }
  if {$ingest > 0 && ![dict exists $summary "ing_word_q $lane"]} {
    lappend misses "no ingest register of pair $lane"
  }
}

puts "Slice check of [$block getName]"
puts [format "  %-12s %4s %6s %14s" bus lane found "worst (um)"]
foreach key [lsort -dictionary [dict keys $summary]] {
  set distance [expr {[dict exists $worst $key] ? [dict get $worst $key] / $dbu : 0}]
  puts [format "  %-12s %4s %6d %14.3f" {*}$key [dict get $summary $key] $distance]
}
foreach miss [lrange $misses 0 49] {
  puts "  MISS $miss"
}
if {[llength $misses] > 50} {
  puts "  ... [expr {[llength $misses] - 50}] more"
}
if {[llength $misses] > 0} {
  puts "SLICES FAIL: [llength $misses] misses"
  exit 1
}
puts "SLICES PASS"
