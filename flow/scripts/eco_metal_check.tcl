# Metal-only ECO: the router's rule check on the spliced database, around each touched net

# The scratch session holds the untouched nets as special wires, and the router's checker does not
# judge rules against special wires there, so it misses corner-spacing markers that sign-off's
# routing check reports. Each round of the stage therefore checks the spliced database, with every
# net regular, in a session of its own, in a box around each touched net's wire.
# Markers that name a touched net are the ECO's; they go to the blocks file, where the next round's
# scratch route finds them as obstructions on their layer. Markers that name no touched net lie in
# wiring that the stage did not change. The round and the markers go to the check report; the
# make recipe reads the count from ECO_CHECK_RESULT and decides on another round.
set results $::env(RESULTS_DIR)
set round $::env(ECO_CHECK_ROUND)
# Box around a net's wire (um): wide enough that no shape of a touched net is cut at the box's
# edge, where the checker reads cut shapes as their own line ends
set margin_um 1.0
# Obstruction around a marker for the next round (um): two M2 to M5 pitches
set bloat_um 0.072

read_db $results/6_1_fill.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($margin_um * $dbu)}]
set bloat [expr {round($bloat_um * $dbu)}]

set touched [dict create]
set stream [open $results/6_eco_nets.txt]
while {[gets $stream name] >= 0} {
  if {$name ne ""} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 974 "eco: touched net $name is not in the spliced database"
    }
    dict set touched $name $net
  }
}
close $stream

# One box a touched net, from its wire's shapes
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set boxes [dict create]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set x1 {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$x1 eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      } else {
        set x1 [expr {min($x1, [$shape xMin])}]
        set y1 [expr {min($y1, [$shape yMin])}]
        set x2 [expr {max($x2, [$shape xMax])}]
        set y2 [expr {max($y2, [$shape yMax])}]
      }
    }
  }
  if {$x1 eq ""} {
    utl::error FLW 975 "eco: net $name has a wire without shapes"
  }
  dict set boxes $name [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
if {[dict size $boxes] == 0} {
  utl::error FLW 976 "eco: no touched net has a wire to check"
}

# The check, box by box; a marker is kept once even where boxes overlap
set markers [dict create]
set other 0
set checked 0
dict for {name box} $boxes {
  set file $::env(REPORTS_DIR)/6_eco_check_box.rpt
  file delete $file
  drt::check_drc -box $box -output_file $file
  if {![file exists $file]} {
    utl::error FLW 977 "eco: the router's check wrote no report for the box around $name"
  }
  incr checked
  set stream [open $file]
  set type ""
  set sources {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^srcs: (.*)$} $line -> text]} {
      set sources [split $text " "]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> mx1 my1 mx2 my2 layer]} {
      # Names stand as the database keeps them, brackets escaped (net:u_lane_1/falling\[12\]), in the
      # report and in the list of touched nets alike.
      set ours {}
      foreach source $sources {
        if {[string match "net:*" $source] && [dict exists $touched [string range $source 4 end]]} {
          lappend ours [string range $source 4 end]
        }
      }
      if {$ours eq ""} {
        incr other
      } else {
        dict set markers [list $type $layer $mx1 $my1 $mx2 $my2] $sources
      }
      set type ""
    } elseif {$line ne ""} {
      utl::error FLW 978 "eco: unparsed line in the router's check report: $line"
    }
  }
  close $stream
  if {$type ne ""} {
    utl::error FLW 978 "eco: the router's check report ends inside a marker"
  }
}

set report [open $::env(REPORTS_DIR)/6_eco_check_$round.rpt w]
puts $report "round $round: the router's check on the spliced database, $checked boxes around the touched nets' wires"
puts $report "markers naming a touched net: [dict size $markers]"
puts $report "markers naming no touched net (wiring that the stage did not change): $other"
set blocks [open $results/6_eco_blocks.txt a]
dict for {marker sources} $markers {
  lassign $marker type layer mx1 my1 mx2 my2
  puts $report [format "  %s on %s at (%s, %s) - (%s, %s) um: %s" $type $layer $mx1 $my1 $mx2 $my2 [join $sources " "]]
  if {[$tech findLayer $layer] eq "NULL"} {
    utl::error FLW 979 "eco: marker on layer $layer, which the technology does not have"
  }
  puts $blocks [list $layer [expr {round($mx1 * $dbu) - $bloat}] [expr {round($my1 * $dbu) - $bloat}] \
    [expr {round($mx2 * $dbu) + $bloat}] [expr {round($my2 * $dbu) + $bloat}] $round]
}
close $blocks
close $report

set stream [open $::env(ECO_CHECK_RESULT) w]
puts $stream [dict size $markers]
close $stream
puts "eco: round $round, router's check: [dict size $markers] markers on touched nets, $other elsewhere"
