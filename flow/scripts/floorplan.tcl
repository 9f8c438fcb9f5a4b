# Outline, rows, tracks and pins of dulcimer_sic

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell and macro area
# The scan step swaps every DFFHQN for its SDFH twin later in this stage, so we count
# each flop at its twin's area to start the floorplan at the planned utilization.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
set macro_count 0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set sram_height [expr {max($sram_height, [um [$master getHeight]])}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)_(\S+)$} [$master getName] -> drive suffix]} {
    incr flop_count
    set twin [$db findMaster SDFH${drive}_$suffix]
    if {$twin eq "NULL"} {
      set twin [$db findMaster SDFHx1_$suffix]
    }
    set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# Site grid
set site_name $::env(PLACE_SITE)
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Taps
# One tap every 50 um of row in a checkerboard and two end caps per row segment. The
# SRAM row splits each of its rows into six segments (west strip, four channels, east strip).
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set tap_pitch 50.0

# Outline
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $scan_area + $macro_area + $taps * $tap_area) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$core_width * $aspect / [um $row_height]}]
  set sram_rows [expr {$sram_height / [um $row_height]}]
  set taps [expr {$rows * (2 + $core_width / $tap_pitch) + $sram_rows * 10}]
}
set core_width [expr {round($core_width * $dbu / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]
puts [format "Outline from the netlist: core %.3f x %.3f um" [um $core_width] [um $core_height]]

# Frozen outline
# From RTL freeze on, FIXED_CORE_SIZE (width and height in um) holds the outline, and the
# sum above is only reported.
if {[env_var_exists_and_non_empty FIXED_CORE_SIZE]} {
  lassign $::env(FIXED_CORE_SIZE) fixed_width fixed_height
  set core_width [expr {round($fixed_width * $dbu / $site_width) * $site_width}]
  set core_height [expr {round($fixed_height * $dbu / $row_height) * $row_height}]
  set core_area [expr {[um $core_width] * [um $core_height]}]
  set utilization [expr {($cell_area + $scan_area + $macro_area + $taps * $tap_area) / $core_area}]
  puts "Outline fixed by FIXED_CORE_SIZE"
}

# Core margin
# The margin keeps the pins off the rows. It is 4 + 8k rows: whole rows keep the M2 tracks on
# the cells, and since 8 rows make 45 M4 pitches, this phase puts the M4 pins of the flipped
# SRAMs, which sit flush with the core edge, on M4 tracks.
set margin_rows [expr {max(4, 8 * round(($::env(CORE_MARGIN) * $dbu / $row_height - 4) / 8.0) + 4)}]
set margin [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "Outline of dulcimer_sic"
puts [format "  standard cells      %9.1f um2 (%d flops, %.1f um2 more as scan flops)" \
  $cell_area $flop_count $scan_area]
puts [format "  macros              %9.1f um2 (%d)" $macro_area $macro_count]
puts [format "  taps, estimated     %9.1f um2 (%d)" [expr {$taps * $tap_area}] [expr {round($taps)}]]
puts [format "  core at %4.1f%%      %9.1f um2" [expr {$utilization * 100}] $core_area]
puts [format "  core                %7.3f x %7.3f um (aspect %.3f)" \
  [um $core_width] [um $core_height] [expr {double($core_width) / $core_height}]]
puts [format "  die                 %7.3f x %7.3f um, margin %.3f um" \
  [um $die_width] [um $die_height] [um $margin]]

initialize_floorplan \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] \
    [um [expr {$margin + $core_height}]]] \
  -site $site_name

# Tracks
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# Pins
# Each group is spread evenly over its span of the edge, in bit order from south to north
# on the side edges and from west to east on the north edge.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
        lappend group $name
      }
    }
    if {$group eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_edge_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set depth 0.384

  # Pins take the layer's minimum width, since the deck's M4.W.3 and M5.W.3 flag pins of twice
  # the minimum (0.048 um) on M4 and M5.
  set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set location [list [um [$die xMin]] $position]
        set size [list $depth $width]
      }
      east {
        set location [list [um [$die xMax]] $position]
        set size [list $depth $width]
      }
      north {
        set location [list $position [um [$die yMax]]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

set core [$block getCoreArea]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set north_band [expr {$core_south + $sram_height}]

set west_pins [ports_matching {grid_tdata* grid_tvalid grid_tlast grid_tready}]
place_edge_pins $west_pins west M4 $core_south $core_north

set east_pins [ports_matching {res_tdata* res_tvalid res_tlast res_tready}]
place_edge_pins $east_pins east M4 $north_band $core_north

# Clock in the middle of the north edge, ring input to its west, ring output to its east and
# scan at both ends
set north_pins [ports_matching {scan_in* scan_en ring_rst_n ring_clk ring_in_valid ring_in_data*
  clk rst_n ring_out_valid ring_out_data* scan_out*}]
set north_span [expr {2.0 * [llength $north_pins]}]
set middle [expr {($core_west + $core_east) / 2.0}]
set clock_offset [expr {[lsearch $north_pins clk] + 0.5 - [llength $north_pins] / 2.0}]
set north_from [expr {$middle - $north_span / 2.0 - 2.0 * $clock_offset}]
place_edge_pins $north_pins north M5 $north_from [expr {$north_from + $north_span}]

puts [format "Pins: %d west, %d east, %d north" \
  [llength $west_pins] [llength $east_pins] [llength $north_pins]]
