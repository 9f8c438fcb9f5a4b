# Spare cell groups on a staggered grid over the placed logic, fixed before detailed placement

# The procedures below share these.
global block db dbu core site_width row_height pitch keepouts channel_keepouts buckets bucket \
  segments taken cells tied_pins clock_net placed_cells groups point_buckets

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set keep_radius [expr {round(0.75 * $::env(SPARE_PITCH) * $dbu)}]
set keep_cells $::env(SPARE_KEEP_CELLS)
set weighted_cells $::env(SPARE_WEIGHTED_CELLS)
set weighted_modules {u_lane_* u_seq* u_peak*}

# Group contents
# Every input, the flop's data and its active-low set and reset sit on the group's own TIEHI,
# so the gates rest at fixed levels and the flop never toggles. Groups on the grid are two rows
# high. The channels between the SRAMs of a pair leave only a strip of about 2 um on each side
# of the slice columns, so groups there are one cell wide and twelve rows high.
set cells {
  inv_1 INVx1_ASAP7_75t_SL inv_2 INVx1_ASAP7_75t_SL nand2_1 NAND2x1_ASAP7_75t_L
  nand2_2 NAND2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L nor2_2 NOR2x1_ASAP7_75t_L
  aoi22_1 AOI22x1_ASAP7_75t_L oai22_1 OAI22x1_ASAP7_75t_L xor2_1 XOR2x1_ASAP7_75t_L
  buf_1 BUFx4_ASAP7_75t_SL dff_1 DFFASRHQNx1_ASAP7_75t_L tie_1 TIEHIx1_ASAP7_75t_L
}
set grid_layout {
  {inv_1 inv_2 nand2_1 nand2_2 nor2_1 nor2_2 aoi22_1 tie_1}
  {oai22_1 xor2_1 buf_1 dff_1}
}
set column_layout {dff_1 xor2_1 oai22_1 aoi22_1 buf_1 nand2_1 nand2_2 nor2_1 nor2_2 inv_1 inv_2 tie_1}
set tied_pins {A B A1 A2 B1 B2 D RESETN SETN}

dict for {suffix master_name} $cells {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
}
proc spare_row_widths {layout} {
  set widths {}
  foreach row $layout {
    set width 0
    foreach suffix $row {
      incr width [[$::db findMaster [dict get $::cells $suffix]] getWidth]
    }
    lappend widths $width
  }
  return $widths
}
set grid_widths [spare_row_widths $grid_layout]
set column_widths [spare_row_widths $column_layout]

# Keep-outs: the SRAMs with their halos
set keepouts {}
set channel_keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set sram_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}

# Channels between the SRAMs of a pair: {left right}
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach other [$block getBlockages] {
    set other_box [$other getBBox]
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {$gap > 0 && $gap < 20 * $dbu} {
      lappend channels [list [$box xMax] [$other_box xMin]]
    }
  }
}

proc spare_clear {x_low y_low x_high y_high} {
  foreach box [concat $::keepouts $::channel_keepouts] {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
      return 0
    }
  }
  return 1
}

# Function cells at their global placement, in 10 um buckets
set bucket [expr {10 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set weighted 0
  foreach pattern $weighted_modules {
    if {[string match $pattern [$inst getName]]} {
      set weighted 1
      break
    }
  }
  dict lappend buckets "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y $weighted]
}

# Cells within a Manhattan radius of a point: count and weighted count
proc spare_near {x y radius} {
  set count 0
  set weighted 0
  set reach [expr {$radius / $::bucket + 1}]
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
    for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
      if {![dict exists $::buckets "$i $j"]} {
        continue
      }
      foreach cell [dict get $::buckets "$i $j"] {
        lassign $cell cx cy cw
        if {abs($cx - $x) + abs($cy - $y) <= $radius} {
          incr count
          incr weighted $cw
        }
      }
    }
  }
  return [list $count $weighted]
}

# Grid points
# Base points every pitch, alternate rows offset by half a pitch, kept where logic lies within
# three quarters of a pitch. Points between two base points of a row are added where the lanes,
# the sequencer and the peak detector hold most of the logic.
set points {}
set rows [expr {([$core yMax] - [$core yMin]) / $pitch + 1}]
set columns [expr {2 * ([$core xMax] - [$core xMin]) / $pitch + 1}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch / 2}]
    if {$x > [$core xMax]} {
      continue
    }
    lassign [spare_near $x $y $keep_radius] count weighted
    if {($column + $row) % 2 == 0} {
      if {$count < $keep_cells} {
        continue
      }
      set kind base
    } else {
      if {$count < $weighted_cells || 10 * $weighted < 9 * $count} {
        continue
      }
      set kind weighted
    }
    lappend points [list $x $y $column $row $kind]
  }
}

set base_points [llength [lsearch -all -index 4 $points base]]
puts [format "spares: %d grid points, %d of them added for the lanes, sequencer and peak detector" \
  [llength $points] [expr {[llength $points] - $base_points}]]

# Row segments and fixed cells, by row bottom
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc spare_row_free {y left right} {
  set orient {}
  if {![dict exists $::segments $y]} {
    return {}
  }
  foreach segment [dict get $::segments $y] {
    lassign $segment low high row_orient
    if {$left >= $low && $right <= $high} {
      set orient $row_orient
    }
  }
  if {$orient eq {} || ![spare_clear $left $y $right [expr {$y + $::row_height}]]} {
    return {}
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span low high
      if {$left < $high && $right > $low} {
        return {}
      }
    }
  }
  return $orient
}

# Nearest free place for a layout, its rows stacked upwards from the bottom, each row
# left-aligned, searched outwards site by site and row by row within the given reach
proc spare_fit {left0 bottom0 widths sites row_steps} {
  set left0 [expr {[$::core xMin] + ($left0 - [$::core xMin]) / $::site_width * $::site_width}]
  set bottom0 [expr {[$::core yMin] + ($bottom0 - [$::core yMin]) / $::row_height * $::row_height}]
  for {set reach 0} {$reach <= $sites} {incr reach} {
    foreach row_step $row_steps {
      set bottom [expr {$bottom0 + $row_step * $::row_height}]
      foreach step [list $reach [expr {-$reach}]] {
        set left [expr {$left0 + $step * $::site_width}]
        set orients {}
        set level 0
        foreach width $widths {
          set orient [spare_row_free [expr {$bottom + $level * $::row_height}] $left [expr {$left + $width}]]
          if {$orient eq {}} {
            break
          }
          lappend orients $orient
          incr level
        }
        if {[llength $orients] == [llength $widths]} {
          return [list $left $bottom $orients]
        }
      }
    }
  }
  return {}
}

# Channel points, alternating between the strips either side of the slice columns
set channel_pitch [expr {round($::env(SPARE_CHANNEL_PITCH) * $dbu)}]
set column_width [tcl::mathfunc::max {*}$column_widths]
set column_height [expr {[llength $column_layout] * $row_height}]
set channel_points {}
set channel_index 0
foreach channel [lsort -integer -index 0 $channels] {
  lassign $channel left right
  set level 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y + $column_height / 2 <= $sram_top} {incr y [expr {$channel_pitch / 2}]} {
    # Both strips at the bottom, where the channel's corners are furthest from the grid
    set sides [expr {$level == 0 ? {0 1} : $level % 2}]
    foreach side $sides {
      set x [expr {$side == 0 ? $left : $right - $column_width}]
      lappend channel_points [list $x $y $channel_index $level $side]
    }
    incr level
  }
  incr channel_index
}

# Groups
set clock_net [[$block findBTerm clk] getNet]
set groups 0
set placed_cells 0
set dropped 0

# Name from the nearest node of the half-pitch lattice, whose first node is the core's lower-left
# corner, so that cover points can sit on the core's edges
proc spare_name {x y} {
  set half [expr {$::pitch / 2}]
  set column [expr {max(0, round(double($x - [$::core xMin]) / $half))}]
  set row [expr {max(0, round(double($y - [$::core yMin]) / $half))}]
  set prefix [format "spare_c%02d_r%02d" $column $row]
  if {[$::block findNet ${prefix}_hi] ne "NULL"} {
    return ""
  }
  return $prefix
}

proc spare_group {prefix left bottom orients layout} {
  set tie_net [odb::dbNet_create $::block ${prefix}_hi]
  set level 0
  foreach row $layout {
    set orient [lindex $orients $level]
    set y [expr {$bottom + $level * $::row_height}]
    set x $left
    foreach suffix $row {
      set master_name [dict get $::cells $suffix]
      set master [$::db findMaster $master_name]
      set inst [odb::dbInst_create $::block $master ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr ::placed_cells
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set iterm [$inst findITerm $pin]
        if {([string match TIE* $master_name] && [$mterm getIoType] eq "OUTPUT") || $pin in $::tied_pins} {
          $iterm connect $tie_net
        } elseif {$pin eq "CLK"} {
          $iterm connect $::clock_net
        }
      }
    }
    dict lappend ::taken $y [list $left $x]
    incr level
  }
  incr ::groups
}

# Cover points
# Where the logic ends, at the die's edges and around the SRAMs, the staggered grid leaves places
# further than three quarters of a pitch from any point. The tree and the repairs later put cells
# up to a few um beyond the placed logic, so the area to cover is every 2 um square that holds a
# cell or lies within SPARE_COVER_MARGIN of one, outside the SRAMs. Each square left uncovered
# gets the nearest node of the half-pitch lattice as a point of its own. The lattice starts on
# the core's edges, so a node lies within half a pitch (Manhattan) of every square. With the
# first node half a pitch inside the core, a cell in the very corner would lie 20.7 um from the
# nearest spare flop.
set cover_radius $keep_radius
set square [expr {2 * $dbu}]
set reach [expr {round($::env(SPARE_COVER_MARGIN) * $dbu) / $square}]
set occupied [dict create]
dict for {key members} $buckets {
  foreach cell $members {
    lassign $cell x y
    dict set occupied "[expr {$x / $square}] [expr {$y / $square}]" 1
  }
}
set area_squares [dict create]
foreach key [dict keys $occupied] {
  lassign $key i j
  for {set di [expr {-$reach}]} {$di <= $reach} {incr di} {
    for {set dj [expr {-$reach}]} {$dj <= $reach} {incr dj} {
      if {abs($di) + abs($dj) > $reach} {
        continue
      }
      set x [expr {($i + $di) * $square + $square / 2}]
      set y [expr {($j + $dj) * $square + $square / 2}]
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]
          || ![spare_clear $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        continue
      }
      dict set area_squares "$x $y" 1
    }
  }
}
set point_buckets [dict create]
proc spare_add_point {x y} {
  dict lappend ::point_buckets "[expr {$x / $::pitch}] [expr {$y / $::pitch}]" [list $x $y]
}
proc spare_covered {x y radius} {
  set bx [expr {$x / $::pitch}]
  set by [expr {$y / $::pitch}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $::point_buckets "$i $j"]} {
        continue
      }
      foreach point [dict get $::point_buckets "$i $j"] {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $radius} {
          return 1
        }
      }
    }
  }
  return 0
}
foreach point [concat $points $channel_points] {
  lassign $point x y
  spare_add_point $x $y
}
set half [expr {$pitch / 2}]
set cover_points 0
foreach place [lsort -dictionary [dict keys $area_squares]] {
  lassign $place x y
  if {[spare_covered $x $y $cover_radius]} {
    continue
  }
  set column [expr {round(double($x - [$core xMin]) / $half)}]
  set row [expr {round(double($y - [$core yMin]) / $half)}]
  set px [expr {min([$core xMin] + $column * $half, [$core xMax] - $half / 2)}]
  set py [expr {min([$core yMin] + $row * $half, [$core yMax] - $half / 2)}]
  lappend points [list $px $py $column $row cover]
  spare_add_point $px $py
  incr cover_points
}
puts "spares: $cover_points points added where the grid left the placed logic uncovered"

# Grid groups stay out of the channels, whose middle holds the slice columns
set channel_keepouts {}
foreach channel $channels {
  lassign $channel left right
  lappend channel_keepouts [list $left [$core yMin] $right $sram_top]
}
foreach point $points {
  lassign $point x y column row kind
  set fit [spare_fit [expr {$x - [lindex $grid_widths 1] / 2}] [expr {$y - $row_height}] $grid_widths 400 \
    {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8}]
  set name_x $x
  set name_y $y

  # A point in an SRAM's halo gets the nearest rows clear of it, up to 40 rows away, and is named
  # where it lands, so that it takes no other point's name.
  if {$fit eq {}} {
    set row_steps {}
    for {set step 9} {$step <= 40} {incr step} {
      lappend row_steps $step [expr {-$step}]
    }
    set fit [spare_fit [expr {$x - [lindex $grid_widths 1] / 2}] [expr {$y - $row_height}] $grid_widths 40 $row_steps]
    if {$fit ne {}} {
      set name_x [expr {[lindex $fit 0] + [lindex $grid_widths 1] / 2}]
      set name_y [expr {[lindex $fit 1] + $row_height}]
    }
  }
  if {$fit eq {}} {
    incr dropped
    continue
  }
  lassign $fit left bottom orients
  set prefix [spare_name $name_x $name_y]
  if {$prefix eq ""} {
    incr dropped
    continue
  }
  spare_group $prefix $left $bottom $orients $grid_layout
}
set grid_groups $groups
set channel_keepouts {}

set column_rows {}
foreach suffix $column_layout {
  lappend column_rows [list $suffix]
}
foreach point $channel_points {
  lassign $point x y channel level side
  set row_steps {}
  for {set step 0} {$step <= 40} {incr step} {
    lappend row_steps $step [expr {-$step}]
  }
  set fit [spare_fit $x [expr {$y - $column_height / 2}] $column_widths [expr {round(2.0 * $dbu / $site_width)}] $row_steps]
  if {$fit eq {}} {
    incr dropped
    continue
  }
  lassign $fit left bottom orients
  set prefix [spare_name [expr {$x + $column_width / 2}] $y]
  if {$prefix eq ""} {
    incr dropped
    continue
  }
  spare_group $prefix $left $bottom $orients $column_rows
}
# Supplies first, since global_connect skips dont_touch cells. A dont_touch flop stops the tree
# builder, so only the gates, the ties and the tie nets get it.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_hi [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spares: %d groups on the grid, %d in the SRAM channels, %d cells; %d points dropped for want of room" \
  $grid_groups [expr {$groups - $grid_groups}] $placed_cells $dropped]
if {$groups == 0} {
  error "spares: no group placed"
}
