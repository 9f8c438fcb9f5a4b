# Floorplan, pin, macro, layer and scan targets on the floorplan and placed databases

source [file join [file dirname [info script]] scan_util.tcl]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}
proc pass {message} {
  puts "  ok   $message"
}

proc load_block {path} {
  if {![file exists $path]} {
    fail "no database $path"
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc overlaps {box xmin ymin xmax ymax} {
  return [expr {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin}]
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : "(unset)"}]
}

# Targets
set target_utilization 54.0
set utilization_tolerance 1.5
set target_aspect 1.6
set aspect_tolerance 0.05
set min_layer M2
set max_layer M7
set tap_reach 30.0

set results $::env(RESULTS_DIR)
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set placed_odb [expr {[file exists $results/3_place.odb] ? "$results/3_place.odb" : "$results/3_3_place_gp.odb"}]
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}

# Flow settings
puts "Flow settings"
foreach {name wanted} [list MIN_ROUTING_LAYER $min_layer MAX_ROUTING_LAYER $max_layer] {
  if {[setting $name] eq $wanted} {
    pass "$name = $wanted"
  } else {
    fail "$name is [setting $name], not $wanted"
  }
}
if {[setting CORE_UTILIZATION] ne "(unset)" && abs([setting CORE_UTILIZATION] - $target_utilization) < 0.01} {
  pass "CORE_UTILIZATION = [setting CORE_UTILIZATION]"
} else {
  fail "CORE_UTILIZATION is [setting CORE_UTILIZATION], not $target_utilization"
}
if {[setting CORE_ASPECT_RATIO] ne "(unset)" \
  && abs(1.0 / [setting CORE_ASPECT_RATIO] - $target_aspect) <= $aspect_tolerance} {
  pass "CORE_ASPECT_RATIO = [setting CORE_ASPECT_RATIO] (width over height [format %.3f [expr {1.0 / [setting CORE_ASPECT_RATIO]}]])"
} else {
  fail "CORE_ASPECT_RATIO is [setting CORE_ASPECT_RATIO], not about [format %.3f [expr {1.0 / $target_aspect}]]"
}

set block NULL
if {[file exists $floorplan_odb]} {
  read_db $floorplan_odb
  set block [ord::get_db_block]
} else {
  fail "no database $floorplan_odb"
}
if {$block ne "NULL"} {
  puts "Floorplan of $floorplan_odb"
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Outline and utilization
  set aspect [expr {double([$core dx]) / [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  set outline [format "core %.3f x %.3f um, die %.3f x %.3f um" [um $block [$core dx]] \
    [um $block [$core dy]] [um $block [$die dx]] [um $block [$die dy]]]
  if {abs($aspect - $target_aspect) <= $aspect_tolerance} {
    pass "$outline, aspect [format %.3f $aspect]"
  } else {
    fail "$outline, aspect [format %.3f $aspect] is not $target_aspect"
  }
  if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
    pass [format "utilization %.2f%% (cells, taps and macros over the core)" $utilization]
  } else {
    fail [format "utilization %.2f%% is not within %.1f of %.1f%%" $utilization \
      $utilization_tolerance $target_utilization]
  }

  # Macros
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] ne "fakeram_256x128" \
      || ![regexp {(^|/)u_sram_([ab])([0-9]+)/} $name -> - half pair]} {
      fail "macro $name is not a residual buffer SRAM"
      continue
    }
    dict set srams $pair $half $inst
  }
  set pairs [lsort -integer [dict keys $srams]]
  if {$pairs ne {0 1 2 3} || [dict size $srams] != 4} {
    fail "SRAM pairs found: $pairs"
  }
  set previous_east [$core xMin]
  foreach pair $pairs {
    foreach half {a b} orient {R180 MX} {
      if {![dict exists $srams $pair $half]} {
        fail "pair $pair has no half [string toupper $half]"
        continue
      }
      set inst [dict get $srams $pair $half]
      set box [$inst getBBox]
      set where [format "%s at (%.3f, %.3f) %s" [$inst getName] [um $block [$box xMin]] \
        [um $block [$box yMin]] [$inst getOrient]]
      if {[$inst getOrient] ne $orient} {
        fail "$where, not $orient"
      } elseif {[$box yMin] != [$core yMin]} {
        fail "$where is not flush with the south core edge"
      } elseif {[$box xMin] < $previous_east} {
        fail "$where is out of pair order"
      } elseif {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        fail "$where is [$inst getPlacementStatus], not fixed"
      } else {
        pass $where
      }

      # Gap to the previous pair, which a blockage must cover
      if {$half eq "a" && $pair > 0 && [$box xMin] > $previous_east} {
        set covered 0
        foreach blockage [$block getBlockages] {
          set area [$blockage getBBox]
          if {![$blockage isSoft] && [$area xMin] <= $previous_east && [$area xMax] >= [$box xMin]} {
            set covered 1
          }
        }
        if {!$covered} {
          fail "gap between pairs [expr {$pair - 1}] and $pair has no hard placement blockage"
        }
      }
      set previous_east [$box xMax]
    }
  }

  # Keep-outs
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
  set keepout_misses 0
  dict for {pair halves} $srams {
    dict for {half inst} $halves {
      set box [$inst getBBox]
      set covered 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo_x && [$area xMax] >= [$box xMax] + $halo_x \
          && [$area yMax] >= [$box yMax] + $halo_y && [$area yMin] <= [$box yMin]} {
          set covered 1
        }
      }
      foreach row [$block getRows] {
        if {[overlaps [$row getBBox] [expr {[$box xMin] - $halo_x}] [$box yMin] \
          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]} {
          set covered 0
        }
      }
      if {!$covered} {
        fail "[$inst getName] lacks its blockage or has rows within its halo"
        incr keepout_misses
      }
    }
  }
  if {$keepout_misses == 0} {
    pass [format "every SRAM has a hard blockage and no rows within %.3f x %.3f um" \
      [um $block $halo_x] [um $block $halo_y]]
  }

  # Taps
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set reach [expr {$tap_reach * [$block getDbUnitsPerMicron]}]
  set worst 0
  set tap_misses 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centres {}
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach x [dict get $taps_by_row [$box yMin]] {
        if {$x > [$box xMin] && $x < [$box xMax]} {
          lappend centres $x
        }
      }
    }
    if {$centres eq {}} {
      fail "row [$row getName] at [format %.3f [um $block [$box yMin]]] um has no tap"
      incr tap_misses
      continue
    }
    set centres [lsort -integer $centres]
    set reach_row [expr {max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end])}]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      set reach_row [expr {max($reach_row, ($right - $left) / 2)}]
    }
    set worst [expr {max($worst, $reach_row)}]
    if {$reach_row > $reach} {
      fail "row [$row getName] has a point [format %.3f [um $block $reach_row]] um from a tap"
      incr tap_misses
    }
  }
  if {$tap_misses == 0} {
    pass [format "%d rows, every point within %.3f um of a tap in its own row" \
      [llength [$block getRows]] [um $block $worst]]
  }

  # Pins
  set sides [dict create]
  set order_misses 0
  set side_misses 0
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set wanted [expr {[string match grid_* $name] ? "west" : [string match res_* $name] ? "east" : "north"}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {$boxes eq {}} {
      fail "port $name is not placed"
      incr side_misses
      continue
    }
    set box [lindex $boxes 0]
    set side {}
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    }
    set layer [[$box getTechLayer] getName]
    if {$side ne $wanted} {
      fail "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not $wanted"
      incr side_misses
    }
    if {$layer in {M1 M8 M9 Pad}} {
      fail "port $name is on $layer"
      incr side_misses
    }
    dict incr sides $side
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      set position [expr {$side eq "north" ? [$box xMin] : [$box yMin]}]
      dict lappend buses $bus [list $bit $position]
    }
  }
  dict for {bus bits} $buses {
    set positions {}
    foreach bit [lsort -integer -index 0 $bits] {
      lappend positions [lindex $bit 1]
    }
    if {$positions ne [lsort -integer -increasing $positions]} {
      fail "bits of $bus are not in order along the edge"
      incr order_misses
    }
  }
  if {$side_misses == 0 && $order_misses == 0} {
    pass "ports by edge: $sides, [dict size $buses] buses in bit order"
  }

  # Supply grid
  set grid_misses 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no supply net $net_name"
      incr grid_misses
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        lappend layers [[$wire getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {[lsearch -regexp $layers {^(M8|M9|Pad)$}] >= 0} {
      fail "$net_name has wires on [join $layers { }]"
      incr grid_misses
    }
    if {$pin_layers ne {M7}} {
      fail "$net_name pins are on '[join $pin_layers { }]', not M7"
      incr grid_misses
    }
    if {$grid_misses == 0} {
      pass "$net_name wires on [join $layers { }], pins on M7"
    }
  }

  # Supply connectivity of the SRAMs, taps and placed cells
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      fail "$net_name: $message"
    } else {
      pass "$net_name reaches every supply pin"
    }
  }
}

# Placed design
set placed [load_block $placed_odb]
if {$placed ne "NULL"} {
  puts "Placement of $placed_odb"

  # Lanes against their pairs
  # Global placement is free to spread a lane beyond its pair, so this is a figure, not a target.
  set srams [dict create]
  set lanes [dict create]
  foreach inst [$placed getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp {(^|/)u_sram_([ab])([0-9]+)/} $name -> - half pair]} {
      dict set srams $pair $half [$inst getBBox]
    } elseif {[regexp {^(?:u_lane_|g_lanes?\[)([0-9]+)\]?(?:\.u_lane)?/} $name -> lane]} {
      set box [$inst getBBox]
      dict lappend lanes $lane [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  foreach lane [lsort -integer [dict keys $lanes]] {
    set centres [dict get $lanes $lane]
    set mean [expr {[tcl::mathop::+ {*}$centres] / double([llength $centres])}]
    if {[dict exists $srams $lane a] && [dict exists $srams $lane b]} {
      puts [format "  note lane %d centred at x = %.3f um, pair %d spans %.3f to %.3f um" $lane \
        [um $placed $mean] $lane [um $placed [[dict get $srams $lane a] xMin]] \
        [um $placed [[dict get $srams $lane b] xMax]]]
    }
  }

  # Nothing above M7
  set high {}
  set decoder [odb::dbWireDecoder]
  foreach net [$placed getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getName] in {M8 M9 Pad}} {
          lappend high [$net getName]
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9 Pad}} {
          lappend high [$net getName]
        }
      }
    }
  }
  if {$high eq {}} {
    pass "no wire on M8 or M9"
  } else {
    fail "wires on M8 or M9: [lrange [lsort -unique $high] 0 9]"
  }

  # Scan chains
  set domain [::scan::flop_domains $placed]
  set on_chain [dict create]
  set chain_clocks {}
  set stitched 0
  for {set index 0} {$index < 8} {incr index} {
    set bterm [$placed findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set clocks {}
    set length 0
    set closed 0
    while {$net ne "NULL" && $length <= [dict size $domain]} {
      set sinks [::scan::sinks_of $net]
      if {"port:scan_out\[$index\]" in $sinks} {
        set closed 1
        break
      }
      set next {}
      foreach sink $sinks {
        if {![string match port:* $sink] && [[$sink getMTerm] getName] eq "SI"} {
          lappend next [$sink getInst]
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set inst [lindex $next 0]
      dict set on_chain $inst $index
      lappend clocks [dict get $domain $inst]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {$length > 0} {
      incr stitched
    }
    if {!$closed || $length == 0} {
      fail "chain $index from scan_in\[$index\] does not reach scan_out\[$index\] ($length flops)"
    } elseif {[llength $clocks] != 1} {
      fail "chain $index crosses clocks: $clocks"
    } else {
      pass "chain $index: $length flops on $clocks"
      lappend chain_clocks $clocks
    }
  }
  set clk_chains [llength [lsearch -all $chain_clocks clk]]
  set ring_chains [llength [lsearch -all $chain_clocks ring_clk]]
  if {$clk_chains == 7 && $ring_chains == 1} {
    pass "7 chains on clk and 1 on ring_clk"
  } else {
    fail "$clk_chains chains on clk and $ring_chains on ring_clk, not 7 and 1"
  }
  set loose [expr {[dict size $domain] - [dict size $on_chain]}]
  if {$loose > 0} {
    fail "$loose of [dict size $domain] scan flops are on no chain"
  } else {
    pass "all [dict size $domain] scan flops are on a chain"
  }
}

if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
