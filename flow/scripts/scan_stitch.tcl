# Scan chain stitching by location, run after global placement

# Chains 0 to 6 shift on clk and chain 7 on ring_clk, so no chain crosses clocks. Inside a
# chain, the flops of one clock-gate group (the flops behind one clock gate, or the ungated ones)
# follow each other: a step between two groups crosses two branches of the tree, whose arrivals
# differ, and every such step needs hold buffers. Run r04, stitched by location alone, crossed
# branches at most steps and took 8,613 hold buffers, mostly on scan-in pins. A flop whose
# output feeds only the next flop of a shift register (a synchronizer above all) keeps that flop
# as its successor in the chain, so a synchronizer stage never feeds anything but its next stage.
# No chain ends on a flop that captures another clock domain.
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_util.tcl]

# Clock-gate group of a flop: the clock gate that its clock pin hangs from, through
# repeaters, or the clock port for an ungated flop
proc ::scan::clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return net:[$net getName]
    }
    set gate [$driver getInst]
    if {![is_repeater [[$gate getMaster] getName]]} {
      return inst:[$gate getName]
    }
    set net [input_net_of $gate]
  }
  return net:[$net getName]
}

# Scan flops and their clocks
set domain [::scan::flop_domains $block]
set flops [dict keys $domain]
if {![llength $flops]} {
  utl::error FLW 912 "scan_stitch: no SDFH flops, so scan_replace has not run"
}
set captures_foreign [::scan::foreign_captures $domain]

# Shift-register links
# F links to G when every load of F is G's D pin, or a gate whose only load is G's D pin, and
# both hang from the same clock gate.
set successor [dict create]
set predecessor [dict create]
foreach inst $flops {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set next ""
  set linked 1
  foreach sink [::scan::sinks_of $output] {
    if {[string match port:* $sink]} {
      set linked 0
      break
    }
    set load [$sink getInst]
    if {[string match SDFH* [[$load getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
      set target $load
    } elseif {![[$load getMaster] isBlock]} {
      set gate_output ""
      foreach iterm [$load getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate_output [$iterm getNet]
        }
      }
      if {$gate_output eq "" || $gate_output eq "NULL"} {
        set linked 0
        break
      }
      set gate_sinks [::scan::sinks_of $gate_output]
      if {[llength $gate_sinks] != 1 || [string match port:* [lindex $gate_sinks 0]]} {
        set linked 0
        break
      }
      set target [[lindex $gate_sinks 0] getInst]
      if {![string match SDFH* [[$target getMaster] getName]] || [[[lindex $gate_sinks 0] getMTerm] getName] ne "D"} {
        set linked 0
        break
      }
    } else {
      set linked 0
      break
    }
    if {$next eq ""} {
      set next $target
    } elseif {$next ne $target} {
      set linked 0
      break
    }
  }
  if {!$linked || $next eq "" || $next eq $inst} {
    continue
  }
  if {[dict get $domain $next] ne [dict get $domain $inst] || [dict exists $predecessor $next]} {
    continue
  }
  # A link between two clock-gate groups would be a step between two branches of the tree.
  # Synchronizers are ungated, so their stages stay linked.
  if {[::scan::clock_group $next] ne [::scan::clock_group $inst]} {
    continue
  }
  dict set successor $inst $next
  dict set predecessor $next $inst
}

# Segments: runs of linked flops, placed at their mean location
proc ::scan::segment {domain successor head} {
  set members [list $head]
  set current $head
  while {[dict exists $successor $current]} {
    set current [dict get $successor $current]
    lappend members $current
  }
  set x 0
  set y 0
  foreach member $members {
    lassign [center $member] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set count [llength $members]
  return [list [dict get $domain $head] [expr {$x / $count}] [expr {$y / $count}] $members]
}

set heads {}
foreach inst $flops {
  if {![dict exists $predecessor $inst]} {
    lappend heads $inst
  }
}
set segments {}
set covered [dict create]
foreach inst [concat $heads $flops] {
  if {[dict exists $covered $inst]} {
    continue
  }
  # A flop still uncovered here sits on a closed shift register, which we open in front of it.
  if {[dict exists $predecessor $inst]} {
    dict unset successor [dict get $predecessor $inst]
    dict unset predecessor $inst
  }
  set segment [::scan::segment $domain $successor $inst]
  foreach member [lindex $segment 3] {
    dict set covered $member 1
  }
  lappend segments $segment
}

# Order of a group of segments
# The route runs down the western half in rows of bands and back up the eastern half,
# so a chain starts and ends near the north edge, where its scan ports are.
proc ::scan::route {group band} {
  set by_x [lsort -integer -index 1 $group]
  set total 0
  foreach segment $by_x {
    incr total [llength [lindex $segment 3]]
  }
  set west {}
  set east {}
  set count 0
  foreach segment $by_x {
    if {$count < $total / 2} {
      lappend west $segment
    } else {
      lappend east $segment
    }
    incr count [llength [lindex $segment 3]]
  }

  set ordered {}
  foreach {half downward} [list $west 1 $east 0] {
    set bands [dict create]
    foreach segment $half {
      dict lappend bands [expr {[lindex $segment 2] / $band}] $segment
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$downward} {
      set band_keys [lreverse $band_keys]
    }
    set eastward 1
    foreach key $band_keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

# Order of a group of segments, one clock-gate group after another
# The location route gives each segment a place; each clock-gate group takes the mean place of
# its segments, and its segments follow each other in their own order along the route. A
# segment belongs to the group of its first flop.
proc ::scan::route_grouped {group band} {
  set ordered [route $group $band]
  set members [dict create]
  set place 0
  foreach segment $ordered {
    dict lappend members [clock_group [lindex [lindex $segment 3] 0]] [list $place $segment]
    incr place
  }
  set keyed {}
  dict for {key entries} $members {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $entries]}] $key]
  }
  set result {}
  foreach item [lsort -real -index 0 $keyed] {
    foreach entry [dict get $members [lindex $item 1]] {
      lappend result [lindex $entry 1]
    }
  }
  return $result
}

# Chains
# The clk segments are cut into strips of equal flop count from west to east, one a chain.
set clk_chains 7
set clk_segments {}
set ring_segments {}
foreach segment $segments {
  if {[lindex $segment 0] eq "clk"} {
    lappend clk_segments $segment
  } else {
    lappend ring_segments $segment
  }
}
set clk_total 0
foreach segment $clk_segments {
  incr clk_total [llength [lindex $segment 3]]
}

set strips [dict create]
set before 0
foreach segment [lsort -integer -index 1 $clk_segments] {
  dict lappend strips [expr {min($clk_chains - 1, $before * $clk_chains / max($clk_total, 1))}] $segment
  incr before [llength [lindex $segment 3]]
}

set band [expr {2 * [$block getDbUnitsPerMicron]}]
set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
  if {![dict exists $strips $index]} {
    utl::error FLW 914 "scan_stitch: $clk_total clk flops are too few for $clk_chains chains"
  }
  lappend chains [list clk [::scan::route_grouped [dict get $strips $index] $band]]
}
if {![llength $ring_segments]} {
  utl::error FLW 915 "scan_stitch: no flop on ring_clk"
}
lappend chains [list ring_clk [::scan::route_grouped $ring_segments $band]]

# Chain ends
# A segment whose last flop captures another domain moves away from the end of its chain.
set chain_flops {}
foreach chain $chains {
  lassign $chain clock ordered
  set last [llength $ordered]
  while {$last > 0 && [dict exists $captures_foreign [lindex [lindex $ordered [expr {$last - 1}] 3] end]]} {
    incr last -1
  }
  if {$last == 0} {
    utl::error FLW 916 "scan_stitch: every segment of a $clock chain ends on a flop that captures another domain"
  }
  set tail [lindex $ordered [expr {$last - 1}]]
  set ordered [concat [lreplace $ordered [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]
  set flops_in_order {}
  foreach segment $ordered {
    lappend flops_in_order {*}[lindex $segment 3]
  }
  lappend chain_flops [list $clock $flops_in_order]
}

# Stitching
proc ::scan::output_net {block inst index} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_${index}_[$inst getId]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A net left without loads loses its driver if that is a tie or a repeater, and so on upstream.
proc ::scan::remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
      return
    }
    set upstream [input_net_of $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Port buffer at the pin, from input net to output net
proc ::scan::port_buffer {block bterm name from to} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain  clock     length  group changes  first -> last"
set total_between 0
set index 0
foreach chain $chain_flops {
  lassign $chain clock ordered

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 917 "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    utl::error FLW 920 "scan_stitch: scan_in\[$index\] already drives a pin"
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  ::scan::port_buffer $block $scan_in "scan_in_buffer_$index" $port_net $previous

  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 918 "scan_stitch: [$inst getName] is already stitched"
    }
    $scan_input connect $previous
    set previous [::scan::output_net $block $inst $index]
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    ::scan::remove_dead $old_net
  }
  set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  $scan_out connect $port_net
  ::scan::port_buffer $block $scan_out "scan_out_buffer_$index" $previous $port_net

  set steps_between 0
  set last_group ""
  foreach inst $ordered {
    set group [::scan::clock_group $inst]
    if {$last_group ne "" && $group ne $last_group} {
      incr steps_between
    }
    set last_group $group
  }
  incr total_between $steps_between
  puts $report [format "%5d  %-8s  %6d  %6d  %s -> %s" $index $clock [llength $ordered] $steps_between \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  incr index
}
puts $report ""
puts $report "[dict size $successor] flops keep their shift-register successor, [dict size $captures_foreign] capture another domain"
puts $report "$total_between steps of all chains go from one clock-gate group to another"
close $report

utl::info FLW 919 "scan_stitch: [llength $flops] flops in [llength $chain_flops] chains, see scan_chains.rpt"
