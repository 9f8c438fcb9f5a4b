# Fenced first pass of global placement: lanes above their SRAM pairs, ingest and result strips

namespace eval ::place_regions {
  variable units {
    lane_0 {u_lane_0}
    lane_1 {u_lane_1}
    lane_2 {u_lane_2}
    lane_3 {u_lane_3}
    west_strip {u_ingest}
    east_strip {u_peak u_result}
  }
  variable blockages {}
}

proc ::place_regions::um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::place_regions::hold {} {
  variable units
  variable blockages
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Each fence holds its cells at half density, below the placement density of 0.6.
  set fill 0.5
  if {$fill >= $::env(PLACE_DENSITY)} {
    error "fence fill $fill is not below PLACE_DENSITY $::env(PLACE_DENSITY)"
  }

  # Members by name prefix
  set members [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set prefix [lindex [split [$inst getName] /] 0]
    dict for {fence prefixes} $units {
      if {$prefix in $prefixes} {
        dict lappend members $fence $inst
        dict incr areas $fence [expr {wide([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  foreach fence [dict keys $units] {
    if {![dict exists $members $fence]} {
      error "no cells found for fence $fence"
    }
  }

  # SRAM pairs under u_ram
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]
        || ![regexp {^u_ram/u_sram_[ab]([0-9]+)/} [$inst getName] -> pair]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $pairs $pair]} {
      lassign [dict get $pairs $pair] left bottom right top
      dict set pairs $pair [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
      dict set pairs $pair [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort -integer [dict keys $pairs]] ne {0 1 2 3}} {
    error "expected SRAM pairs 0 to 3 under u_ram, found [lsort [dict keys $pairs]]"
  }

  # Lane fences, above the keep-out of their own pair and as tall as the lane needs
  set boxes [dict create]
  dict for {pair outline} $pairs {
    lassign $outline left bottom right top
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right} {
        set top [expr {max($top, [$box yMax])}]
      }
    }
    set floor [expr {[$core yMin] + int(ceil(double($top - [$core yMin]) / $row_height)) * $row_height}]
    set height [expr {[dict get $areas lane_$pair] / ($fill * ($right - $left))}]
    set ceiling [expr {$floor + int(ceil($height / $row_height)) * $row_height}]
    if {$ceiling > [$core yMax]} {
      error [format "lane %d needs %.3f um above its pair, %.3f um are left" \
        $pair [um $height] [um [expr {[$core yMax] - $floor}]]]
    }
    dict set boxes lane_$pair [list $left $floor $right $ceiling]
  }

  # Strips along the west and east core edges, full height since the ports span it
  set width [expr {[dict get $areas west_strip] / ($fill * [$core dy])}]
  set edge [expr {[$core xMin] + int(ceil($width / $site_width)) * $site_width}]
  if {$edge > [lindex [dict get $pairs 0] 0]} {
    error "west strip reaches into SRAM pair 0"
  }
  dict set boxes west_strip [list [$core xMin] [$core yMin] $edge [$core yMax]]
  set width [expr {[dict get $areas east_strip] / ($fill * [$core dy])}]
  set edge [expr {[$core xMin] + int(floor(([$core xMax] - $width - [$core xMin]) / $site_width)) * $site_width}]
  if {$edge < [lindex [dict get $pairs 3] 2]} {
    error "east strip reaches into SRAM pair 3"
  }
  dict set boxes east_strip [list $edge [$core yMin] [$core xMax] [$core yMax]]

  # Blockages set aside
  # The placer charges every placement blockage, even one outside a fence, against the fence's
  # free area, which drives its target density negative (GPL-0302) and the placement into
  # divergence (GPL-0305). The SRAM keep-outs hold no rows, so the placer sees them as full
  # without the blockages, and they are put back with the release of the fences.
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] ne "NULL"} {
      error "placement blockage tied to instance [[$blockage getInstance] getName]"
    }
    foreach row [$block getRows] {
      set span [$row getBBox]
      if {[$span xMax] > [$box xMin] && [$span xMin] < [$box xMax]
          && [$span yMax] > [$box yMin] && [$span yMin] < [$box yMax]} {
        error "placement blockage at [um [$box xMin]] [um [$box yMin]] covers row [$row getName]"
      }
    }
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$blockage isSoft] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }

  # Fences
  # Global and detailed placement treat every region as a fence for its group and as blocked
  # for all other cells, whatever its type, so the type is given as EXCLUSIVE.
  puts "Placement fences"
  foreach fence [dict keys $units] {
    lassign [dict get $boxes $fence] left bottom right top
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $block $fence]
    $region addGroup $group
    foreach inst [dict get $members $fence] {
      $group addInst $inst
    }
    puts [format "  %-10s %8.3f %8.3f %8.3f %8.3f  %6d cells  %7.1f um2  %4.1f%%" $fence \
      [um $left] [um $bottom] [um $right] [um $top] [llength [dict get $members $fence]] \
      [expr {[dict get $areas $fence] / 1e6}] \
      [expr {100.0 * [dict get $areas $fence] / (wide($right - $left) * ($top - $bottom))}]]
  }
}

proc ::place_regions::release {} {
  variable units
  variable blockages
  set block [ord::get_db_block]
  foreach fence [dict keys $units] {
    set group [$block findGroup $fence]
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  foreach saved $blockages {
    lassign $saved left bottom right top soft density
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    if {$soft} {
      $blockage setSoft
    }
    $blockage setMaxDensity $density
  }
  puts "Placement fences released, [llength $blockages] placement blockages restored"
  set blockages {}
}

# Two passes in place of the flow's one
# The flow's global placement always starts from the core centre (-force_center_initial_place),
# which would discard a fenced pass run from this hook. We therefore wrap the command for this
# step. The first pass runs inside the fences without timing or routability and stops at 30%
# overflow. The second is the flow's own, started from there without fences, so that its
# timing repair buffers, which join no group, can go anywhere. With the fences held through
# timing repair the top level, where those buffers go, does not converge
# (runs/r08_placement_regions.rst).
rename ::global_placement ::place_regions::global_placement

proc ::global_placement {args} {
  ::place_regions::hold
  set first [lsearch -all -inline -not -regexp $args {^-(timing|routability)_driven$}]
  ::place_regions::global_placement {*}$first -overflow 0.3
  ::place_regions::release

  set second [lsearch -all -inline -not -exact $args -force_center_initial_place]
  ::place_regions::global_placement {*}$second -skip_initial_place

  rename ::global_placement {}
  rename ::place_regions::global_placement ::global_placement
}
