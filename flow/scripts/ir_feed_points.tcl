# IR feed points where the chip's M8 straps cross the block's M7 supply pins

# The chip's M8 grid over the macro
# These straps belong to the top, so their pitch and offsets are our requirement on it,
# stated in the integration notes. VSS straps sit half a pitch above the VDD straps.
set m8_pitch 21.6
set m8_offsets [dict create VDD 5.4 VSS 16.2]

if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
  puts "Error: no database in ODB_FILE"
  exit 1
}
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "signoff/dulcimer_sic.toml"}]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $micron}]
set core_top [expr {[$core yMax] / $micron}]

# Crossings of each rail
set text ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "Error: no net $net_name"
    exit 1
  }

  # M7 pin shapes, as the abstract shows them to the top
  set straps {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
          [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {[llength $straps] == 0} {
    puts "Error: $net_name has no M7 pin shapes"
    exit 1
  }

  set rows {}
  for {set y [expr {$core_bottom + [dict get $m8_offsets $net_name]}]} {$y < $core_top} \
    {set y [expr {$y + $m8_pitch}]} {
    set points {}
    foreach strap $straps {
      lassign $strap x bottom top
      if {$y >= $bottom && $y <= $top} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
    if {[llength $points] > 0} {
      lappend rows "  [join $points {, }]"
    }
  }
  if {[llength $rows] == 0} {
    puts "Error: no M8 strap of $net_name crosses its M7 pins"
    exit 1
  }
  set count [llength [regexp -all -inline {\["M7"} [join $rows]]]
  puts "$net_name: [llength $straps] M7 straps, [llength $rows] M8 straps, $count feed points"
  append text "sources.$net_name = \[\n[join $rows ",\n"],\n\]\n"
}

# Rewrite the block between the markers in the sign-off configuration
set begin_marker "# Feed points written by flow/scripts/ir_feed_points.tcl"
set end_marker "# End of feed points"
set handle [open $config r]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set first [lsearch -exact $lines $begin_marker]
set last [lsearch -exact $lines $end_marker]
if {$first < 0 || $last < $first} {
  puts "Error: $config has no feed point markers"
  exit 1
}
set block_lines [concat [list $begin_marker] [split [string trimright $text "\n"] "\n"] [list $end_marker]]
set lines [lreplace $lines $first $last {*}$block_lines]
set handle [open $config w]
puts $handle [join $lines "\n"]
close $handle
puts "Feed points written to $config"
