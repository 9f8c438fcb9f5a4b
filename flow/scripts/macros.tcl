# SRAM row of dulcimer_sic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Residual buffer SRAMs by half and pair
set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {(^|/)u_sram_([ab])([0-9]+)/} $name -> - half pair]} {
    error "macro $name is not a residual buffer SRAM"
  }
  dict set srams $pair $half $inst
}
set pairs [lsort -integer [dict keys $srams]]
if {$pairs ne {0 1 2 3}} {
  error "expected SRAM pairs 0 to 3, found $pairs"
}

# Pair pitch
# The channel is widened to make the pair a whole number of sites, so every pair starts on
# the same site phase.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set master [[dict get $srams 0 a] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
set channel [expr {round($::env(SRAM_CHANNEL_WIDTH) * $dbu)}]
set pair_width [expr {int(ceil(double(2 * $sram_width + $channel) / $site_width)) * $site_width}]
set channel [expr {$pair_width - 2 * $sram_width}]

# Strips
# The SRAM row is centred, and the west strip gets the odd site.
set core [$block getCoreArea]
set free [expr {[$core dx] - 4 * $pair_width}]
set west [expr {int(ceil($free / 2.0 / $site_width)) * $site_width}]
set east [expr {$free - $west}]
if {$east < 10 * $dbu} {
  error [format "core %.3f um wide leaves only %.3f um for the east strip" \
    [expr {[$core dx] / double($dbu)}] [expr {$east / double($dbu)}]]
}

# Pairs, flush with the south core edge
# Half A is rotated (S) and half B mirrored (FS), so both put their pins on the channel with
# rd_out[0] at the top.
set y [$core yMin]
foreach pair $pairs {
  set x [expr {[$core xMin] + $west + $pair * $pair_width}]
  set inst_a [dict get $srams $pair a]
  set inst_b [dict get $srams $pair b]
  $inst_a setOrient R180
  $inst_a setLocation $x $y
  $inst_a setPlacementStatus FIRM
  $inst_b setOrient MX
  $inst_b setLocation [expr {$x + $sram_width + $channel}] $y
  $inst_b setPlacementStatus FIRM
}

# Keep-outs
# A hard placement blockage covers each SRAM and the halo that tapcell leaves without rows,
# so global placement sees the same free area as the legalizer.
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach pair $pairs {
  foreach half {a b} {
    set box [[dict get $srams $pair $half] getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $keepout_x)}] [$core yMin] \
      [expr {min([$core xMax], [$box xMax] + $keepout_x)}] [expr {[$box yMax] + $keepout_y}]
  }
}

puts "SRAM row"
puts [format "  pair %.3f um, channel %.3f um, west strip %.3f um, east strip %.3f um" \
  [expr {$pair_width / double($dbu)}] [expr {$channel / double($dbu)}] \
  [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
puts [format "  north band %.3f um" [expr {([$core yMax] - $y - $sram_height) / double($dbu)}]]
foreach pair $pairs {
  foreach half {a b} {
    set inst [dict get $srams $pair $half]
    set box [$inst getBBox]
    puts [format "  %-24s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
