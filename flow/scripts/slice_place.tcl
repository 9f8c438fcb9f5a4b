# Slice placement of the lanes' datapath registers, ahead of global placement

source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set slots [slice_slots $block]

# Row segments by height: dict y -> {{xMin xMax orient} ...}
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Sites already taken by taps and other fixed cells: dict y -> {{xMin xMax} ...}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $slots [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Nearest free span of a row to the slot, searched site by site to both sides
proc slice_fit {x y width} {
  upvar segments segments taken taken site_width site_width
  if {![dict exists $segments $y]} {
    return {}
  }
  for {set step 0} {$step <= 60} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      set right [expr {$candidate + $width}]
      set orient {}
      foreach segment [dict get $segments $y] {
        lassign $segment low high row_orient
        if {$candidate >= $low && $right <= $high} {
          set orient $row_orient
        }
      }
      if {$orient eq {}} {
        continue
      }
      set free 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span low high
          if {$candidate < $high && $right > $low} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        return [list $candidate $orient]
      }
    }
  }
  return {}
}

# Placement, channel registers first
set failed {}
set placed [dict create]
foreach pass {{rd_word_q wr_word_q} {ing_word_q} {acc_i_q acc_q_q phase_q tap_phase_q}} {
  dict for {name slot} $slots {
    lassign $slot x y bus lane bits
    if {$bus ni $pass} {
      continue
    }
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set left [expr {$x - $width / 2}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
    set fit [slice_fit $left $y $width]
    if {$fit eq {}} {
      lappend failed $name
      continue
    }
    lassign $fit x orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    dict lappend placed "$bus $lane" [expr {abs($x + $width / 2 - [lindex $slot 0])}]
  }
}

# Both SRAMs of a pair must put bit i in the same row
set srams [slice_srams $block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south [[$block getCoreArea] yMin]
set mismatched 0
dict for {pair halves} $srams {
  foreach pin {rd_out wd_in} {
    set heights_a [slice_pin_heights [dict get $halves a] $pin]
    set heights_b [slice_pin_heights [dict get $halves b] $pin]
    dict for {bit y} $heights_a {
      if {[dict exists $heights_b $bit] && ([dict get $heights_b $bit] - $south) / $row_height != ($y - $south) / $row_height} {
        incr mismatched
      }
    }
  }
}

# Report
set found [dict create]
dict for {name slot} $slots {
  dict incr found "[lindex $slot 2] [lindex $slot 3]"
}
puts "Slice placement"
puts [format "  %-12s %4s %6s %6s %12s" bus lane found placed "max dx (um)"]
foreach key [lsort -dictionary [dict keys $found]] {
  set moves [expr {[dict exists $placed $key] ? [dict get $placed $key] : {}}]
  set worst [expr {$moves eq {} ? 0 : [tcl::mathfunc::max {*}$moves] / double($dbu)}]
  puts [format "  %-12s %4s %6d %6d %12.3f" {*}$key [dict get $found $key] [llength $moves] $worst]
}
puts "  SRAM pin rows that differ between the halves of a pair: $mismatched"

# Every lane must have every bus
set missing {}
foreach lane [dict keys $srams] {
  foreach {bus kind} $::slice_buses {
    if {![dict exists $found "$bus $lane"]} {
      lappend missing "$bus of lane $lane"
    }
  }
}
if {[llength $failed] > 0} {
  error "no free site near the slot of [llength $failed] registers: [lrange $failed 0 4]"
}
if {[llength $missing] > 0} {
  error "sliced registers not found: [join $missing {, }]"
}
