# Scan chain stitching by location, run after global placement

# Chains 0 to 6 shift on clk and chain 7 on ring_clk, so no chain crosses clocks. Inside a
# chain, the flops of one clock-gate group (the flops behind one clock gate, or the ungated ones)
# follow each other where they lie together: a step between two groups crosses two branches of
# the tree, whose arrivals differ, and every such step needs hold buffers. Stitched by location
# alone, the chains cross branches at most steps and need some 8,600 hold buffers, mostly on
# scan-in pins. No hop between two chained flops may exceed SCAN_HOP_LIMIT (um, cell centre to cell
# centre), because the placement estimate of a long bare wire strays furthest from sign-off's
# extraction and no later repair step delays such a wire. A flop whose output feeds only the next flop of a
# shift register (a synchronizer above all) keeps that flop as its successor in the chain, so a
# synchronizer stage never feeds anything but its next stage. No chain ends on a synchronizer
# stage. Each chain starts near its scan_in pin and ends near its scan_out pin where the hop
# limit allows.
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
set synchronizers [::scan::synchronizer_stages $domain]

# Shift-register links
# F links to G when every load of F is G's D pin, or a gate whose only load is G's D pin, and
# both hang from the same clock gate.
set hop_limit [::scan::hop_limit]
set links_cut 0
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
  # A link longer than the hop limit is cut unless its first flop is a synchronizer stage,
  # because only that flop must shift into its functional successor.
  if {![dict exists $synchronizers $inst]
      && [::scan::distance [::scan::center $inst] [::scan::center $next]] > $hop_limit} {
    incr links_cut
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

# Place of every flop
foreach inst $flops {
  set ::scan::xy($inst) [::scan::center $inst]
  set ::scan::group_of($inst) [::scan::clock_group $inst]
}

proc ::scan::head {segment} {
  return $::scan::xy([lindex $segment 3 0])
}

proc ::scan::tail {segment} {
  return $::scan::xy([lindex $segment 3 end])
}

proc ::scan::root {parents_name index} {
  upvar $parents_name parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Pieces of a strip
# A piece holds segments of one clock-gate group that lie together. The ungated group spreads
# over the whole strip, and kept whole its segments would step over the gated groups between
# them (77 um into a port register), so it is cut into bands of 20 um first.
# Each group or band then splits into clusters of segments less than 20 um apart, a cluster is
# ordered along rows of 2 um, and the order is cut wherever a step is longer than 15 um.
proc ::scan::pieces {segments} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {20 * $dbu}]
  set reach [expr {20 * $dbu}]
  set row_height [expr {2 * $dbu}]
  set cut [expr {15 * $dbu}]

  set keyed [dict create]
  set key_group [dict create]
  foreach segment $segments {
    set group [clock_group [lindex $segment 3 0]]
    set key $group
    if {[string match port:* $group]} {
      append key " band [expr {[lindex $segment 2] / $band}]"
    }
    dict lappend keyed $key $segment
    dict set key_group $key $group
  }

  set pieces {}
  dict for {key members} $keyed {
    # Single-linkage clusters
    array unset parent
    array unset cells
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
      set parent($i) $i
      lassign [lrange [lindex $members $i] 1 2] x y
      lappend cells([expr {$x / $reach}],[expr {$y / $reach}]) $i
    }
    foreach cell [array names cells] {
      lassign [split $cell ,] cell_x cell_y
      foreach i $cells($cell) {
        lassign [lrange [lindex $members $i] 1 2] x y
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set near [expr {$cell_x + $dx}],[expr {$cell_y + $dy}]
            if {![info exists cells($near)]} {
              continue
            }
            foreach j $cells($near) {
              if {$j <= $i} {
                continue
              }
              lassign [lrange [lindex $members $j] 1 2] u v
              if {abs($x - $u) + abs($y - $v) <= $reach} {
                set parent([root parent $i]) [root parent $j]
              }
            }
          }
        }
      }
    }
    set clusters [dict create]
    for {set i 0} {$i < $count} {incr i} {
      dict lappend clusters [root parent $i] [lindex $members $i]
    }

    # Rows down the western half of the cluster and back up the eastern half
    # Both ends of a piece then lie at its north side, so a piece in a channel between two
    # SRAMs is left where it was entered, and the channel is no dead end.
    dict for {id cluster} $clusters {
      set by_x [lsort -integer -index 1 $cluster]
      set middle [expr {([llength $by_x] + 1) / 2}]
      set ordered {}
      foreach half [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]] direction {-decreasing -increasing} {
        set rows [dict create]
        foreach segment $half {
          dict lappend rows [expr {[lindex $segment 2] / $row_height}] $segment
        }
        set eastward 1
        foreach row_key [lsort -integer $direction [dict keys $rows]] {
          set row [lsort -integer -index 1 [dict get $rows $row_key]]
          if {!$eastward} {
            set row [lreverse $row]
          }
          lappend ordered {*}$row
          set eastward [expr {!$eastward}]
        }
      }
      set piece [list [lindex $ordered 0]]
      foreach segment [lrange $ordered 1 end] {
        lassign [tail [lindex $piece end]] x y
        lassign [head $segment] u v
        if {abs($x - $u) + abs($y - $v) > $cut} {
          lappend pieces [list [dict get $key_group $key] $piece]
          set piece {}
        }
        lappend piece $segment
      }
      lappend pieces [list [dict get $key_group $key] $piece]
    }
  }
  return $pieces
}

# Cost of the step from one oriented piece to the next
# An oriented piece is 2 * piece + 1 when its segments run backwards. Steps are paid by length,
# by a change of clock-gate group, heavily by any length over 20 um and ten times as heavily by
# any length over the hop limit.
proc ::scan::step_cost {from to} {
  variable end_x
  variable end_y
  variable start_x
  variable start_y
  variable piece_group
  set length [expr {abs($end_x($from) - $start_x($to)) + abs($end_y($from) - $start_y($to))}]
  set cost $length
  if {$piece_group([expr {$from >> 1}]) ne $piece_group([expr {$to >> 1}])} {
    set cost [expr {$cost + $::scan::change_cost}]
  }
  if {$length > $::scan::soft_length} {
    set cost [expr {$cost + 100 * ($length - $::scan::soft_length)}]
  }
  if {$length > $::scan::hard_length} {
    set cost [expr {$cost + 1000 * ($length - $::scan::hard_length)}]
  }
  return $cost
}

# Step from a scan pin or to one, "" standing for the pin
# Port hops are paid by length alone, times the weight of the pass, because they are not capped.
proc ::scan::link_cost {from to} {
  variable end_x
  variable end_y
  variable start_x
  variable start_y
  if {$from eq "" && $to eq ""} {
    return 0
  }
  if {$from eq ""} {
    return [expr {$::scan::port_weight * (abs($start_x($to) - $::scan::in_x) + abs($start_y($to) - $::scan::in_y))}]
  }
  if {$to eq ""} {
    return [expr {$::scan::port_weight * (abs($end_x($from) - $::scan::out_x) + abs($end_y($from) - $::scan::out_y))}]
  }
  return [step_cost $from $to]
}

# Greedy walk over some pieces from a pin
# Step lengths read the same both ways, so a walk from the scan_out pin, reversed, ends there.
proc ::scan::walk {members pin} {
  variable start_x
  variable start_y
  lassign $pin pin_x pin_y
  set best ""
  foreach p $members {
    foreach k [list [expr {2 * $p}] [expr {2 * $p + 1}]] {
      set length [expr {abs($start_x($k) - $pin_x) + abs($start_y($k) - $pin_y)}]
      if {$best eq "" || $length < $best} {
        set best $length
        set first $k
      }
    }
  }
  set order [list $first]
  set left [dict create]
  foreach p $members {
    if {$p != $first >> 1} {
      dict set left $p 1
    }
  }
  while {[dict size $left]} {
    set from [lindex $order end]
    set best ""
    foreach p [dict keys $left] {
      foreach k [list [expr {2 * $p}] [expr {2 * $p + 1}]] {
        set cost [step_cost $from $k]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set next $k
        }
      }
    }
    lappend order $next
    dict unset left [expr {$next >> 1}]
  }
  return $order
}

# Order of the pieces of a strip, from the scan_in pin to the scan_out pin
# A walk or a loop is followed by reversals of runs of pieces and moves of one to three pieces,
# while any of them lowers the cost, once for each weight of the port hops.
proc ::scan::order {pieces pin_in pin_out shape port_weights} {
  variable end_x
  variable end_y
  variable start_x
  variable start_y
  variable piece_group
  array unset end_x
  array unset end_y
  array unset start_x
  array unset start_y
  array unset piece_group
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ::scan::change_cost [expr {30 * $dbu}]
  set ::scan::soft_length [expr {20 * $dbu}]
  set ::scan::hard_length [expr {[hop_limit] * $dbu}]

  set count [llength $pieces]
  for {set p 0} {$p < $count} {incr p} {
    lassign [lindex $pieces $p] group segments
    set piece_group($p) $group
    lassign [head [lindex $segments 0]] start_x([expr {2 * $p}]) start_y([expr {2 * $p}])
    lassign [tail [lindex $segments end]] end_x([expr {2 * $p}]) end_y([expr {2 * $p}])
    lassign [head [lindex $segments end]] start_x([expr {2 * $p + 1}]) start_y([expr {2 * $p + 1}])
    lassign [tail [lindex $segments 0]] end_x([expr {2 * $p + 1}]) end_y([expr {2 * $p + 1}])
  }

  # Start
  # A loop walks out from the scan_in pin over one half of the strip, the half on the side of
  # that pin, and back to the scan_out pin over the other half.
  set ::scan::port_weight 1
  lassign $pin_in ::scan::in_x ::scan::in_y
  lassign $pin_out ::scan::out_x ::scan::out_y
  set members {}
  for {set p 0} {$p < $count} {incr p} {
    lappend members [list $p [expr {($start_x([expr {2 * $p}]) + $end_x([expr {2 * $p}])) / 2}]]
  }
  set members [lsort -integer -index 1 $members]
  set middle [expr {$count / 2}]
  set west [lsearch -all -inline -index 0 -subindices [lrange $members 0 [expr {$middle - 1}]] *]
  set east [lsearch -all -inline -index 0 -subindices [lrange $members $middle end] *]
  if {$shape eq "loop" && [llength $west] && [llength $east]} {
    if {$::scan::in_x <= $::scan::out_x} {
      set order [walk $west $pin_in]
      set back [walk $east $pin_out]
    } else {
      set order [walk $east $pin_in]
      set back [walk $west $pin_out]
    }
    foreach k [lreverse $back] {
      lappend order [expr {$k ^ 1}]
    }
  } else {
    set order [walk [concat $west $east] $pin_in]
  }

  # Reversals and moves
  foreach ::scan::port_weight $port_weights {
    for {set round 0} {$round < 20} {incr round} {
      set changed 0
      set size [llength $order]
      for {set i 0} {$i < $size} {incr i} {
        for {set j $i} {$j < $size} {incr j} {
          set head_piece [lindex $order $i]
          set tail_piece [lindex $order $j]
          set before [expr {$i > 0 ? [lindex $order [expr {$i - 1}]] : ""}]
          set after [expr {$j < $size - 1 ? [lindex $order [expr {$j + 1}]] : ""}]
          set old [expr {[link_cost $before $head_piece] + [link_cost $tail_piece $after]}]
          set new [expr {[link_cost $before [expr {$tail_piece ^ 1}]] + [link_cost [expr {$head_piece ^ 1}] $after]}]
          if {$new < $old} {
            set reversed {}
            foreach k [lreverse [lrange $order $i $j]] {
              lappend reversed [expr {$k ^ 1}]
            }
            set order [lreplace $order $i $j {*}$reversed]
            set changed 1
          }
        }
      }
      foreach run_size {1 2 3} {
        for {set i 0} {$i + $run_size <= [llength $order]} {incr i} {
          set size [llength $order]
          set run [lrange $order $i [expr {$i + $run_size - 1}]]
          set rest [lreplace $order $i [expr {$i + $run_size - 1}]]
          set before [expr {$i > 0 ? [lindex $order [expr {$i - 1}]] : ""}]
          set after [expr {$i + $run_size < $size ? [lindex $order [expr {$i + $run_size}]] : ""}]
          set gain [expr {[link_cost $before [lindex $run 0]] + [link_cost [lindex $run end] $after]
            - [link_cost $before $after]}]
          set backwards {}
          foreach k [lreverse $run] {
            lappend backwards [expr {$k ^ 1}]
          }
          set best ""
          for {set j 0} {$j <= [llength $rest]} {incr j} {
            set x [expr {$j > 0 ? [lindex $rest [expr {$j - 1}]] : ""}]
            set y [expr {$j < [llength $rest] ? [lindex $rest $j] : ""}]
            foreach candidate [list $run $backwards] {
              set add [expr {[link_cost $x [lindex $candidate 0]] + [link_cost [lindex $candidate end] $y]
                - [link_cost $x $y]}]
              if {$best eq "" || $add < [lindex $best 0]} {
                set best [list $add $j $candidate]
              }
            }
          }
          if {[lindex $best 0] < $gain} {
            set order [linsert $rest [lindex $best 1] {*}[lindex $best 2]]
            set changed 1
          }
        }
      }
      if {!$changed} {
        break
      }
    }
  }

  set result {}
  foreach k $order {
    set segments [lindex $pieces [expr {$k >> 1}] 1]
    if {$k & 1} {
      set segments [lreverse $segments]
    }
    lappend result $segments
  }
  return $result
}

# Detours for hops over the limit
# One to three pieces on either side of a long hop move into the gap, inside another piece if
# need be, whose longest new hop is shortest, when that is shorter than the long hop. This
# serves small islands that have only one neighbour within reach.
proc ::scan::detour {pieces limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$limit * $dbu}]
  for {set attempt 0} {$attempt < 50} {incr attempt} {
    set long ""
    for {set i 0} {$i < [llength $pieces] - 1} {incr i} {
      lassign [tail [lindex $pieces $i end]] x y
      lassign [head [lindex $pieces [expr {$i + 1}] 0]] u v
      set length [expr {abs($x - $u) + abs($y - $v)}]
      if {$length > $limit} {
        set long $i
        break
      }
    }
    if {$long eq ""} {
      return $pieces
    }

    set best ""
    set runs {}
    foreach size {1 2 3} {
      lappend runs [list [expr {$long + 1}] [expr {$long + $size}]] [list [expr {$long - $size + 1}] $long]
    }
    foreach span $runs {
      lassign $span first last
      if {$first < 0 || $last >= [llength $pieces]} {
        continue
      }
      set run [lrange $pieces $first $last]
      set rest [lreplace $pieces $first $last]
      set close 0
      if {$first > 0 && $last < [llength $pieces] - 1} {
        lassign [tail [lindex $pieces [expr {$first - 1}] end]] x y
        lassign [head [lindex $pieces [expr {$last + 1}] 0]] u v
        set close [expr {abs($x - $u) + abs($y - $v)}]
      }
      set inner 0
      for {set i 0} {$i < [llength $run] - 1} {incr i} {
        lassign [tail [lindex $run $i end]] x y
        lassign [head [lindex $run [expr {$i + 1}] 0]] u v
        set inner [expr {max($inner, abs($x - $u) + abs($y - $v))}]
      }
      set backwards {}
      foreach piece [lreverse $run] {
        lappend backwards [lreverse $piece]
      }
      foreach candidate [list $run $backwards] {
        lassign [head [lindex $candidate 0 0]] run_x run_y
        lassign [tail [lindex $candidate end end]] out_x out_y
        for {set q 0} {$q < [llength $rest]} {incr q} {
          set segments [lindex $rest $q]
          for {set k 0} {$k < [llength $segments]} {incr k} {
            lassign [tail [lindex $segments $k]] x y
            set worst [expr {max($close, $inner, abs($x - $run_x) + abs($y - $run_y))}]
            if {$k + 1 < [llength $segments]} {
              lassign [head [lindex $segments [expr {$k + 1}]]] u v
            } elseif {$q + 1 < [llength $rest]} {
              lassign [head [lindex $rest [expr {$q + 1}] 0]] u v
            } else {
              set u $out_x
              set v $out_y
            }
            set worst [expr {max($worst, abs($out_x - $u) + abs($out_y - $v))}]
            if {$best eq "" || $worst < [lindex $best 0]} {
              set best [list $worst $first $last $candidate $q $k]
            }
          }
        }
      }
    }
    lassign $best worst first last candidate q k
    if {$worst >= $length} {
      return $pieces
    }
    set rest [lreplace $pieces $first $last]
    set segments [lindex $rest $q]
    set split [list [lrange $segments 0 $k] {*}$candidate]
    if {$k + 1 < [llength $segments]} {
      lappend split [lrange $segments [expr {$k + 1}] end]
    }
    set pieces [lreplace $rest $q $q {*}$split]
  }
  return $pieces
}

# Repair of the hops still over the limit
# The chain is read as a list of segments, so a cluster can split at any point. For a hop over
# the limit, a run of one to eight segments next to it may move anywhere in the chain (either
# chain end included, where only one flop hop is capped), a run from anywhere may move into it,
# or the stretch from it to any other point may be reversed. Only a move that leaves fewer hops
# over the limit is taken, and of those the one that costs least by the terms of step_cost.
proc ::scan::repair_load {segments} {
  variable repair_hx
  variable repair_hy
  variable repair_tx
  variable repair_ty
  variable repair_group
  variable group_of
  array unset repair_hx
  array unset repair_hy
  array unset repair_tx
  array unset repair_ty
  array unset repair_group
  set i 0
  foreach segment $segments {
    lassign [head $segment] repair_hx($i) repair_hy($i)
    lassign [tail $segment] repair_tx($i) repair_ty($i)
    set repair_group($i) $group_of([lindex $segment 3 0])
    incr i
  }
}

# Hop from segment i to segment j as {over cost}, -1 standing for a chain end
proc ::scan::repair_hop {i j} {
  variable repair_hx
  variable repair_hy
  variable repair_tx
  variable repair_ty
  variable repair_group
  variable repair_limit
  variable repair_soft
  variable repair_change
  if {$i < 0 || $j < 0} {
    return {0 0}
  }
  set length [expr {abs($repair_tx($i) - $repair_hx($j)) + abs($repair_ty($i) - $repair_hy($j))}]
  set cost $length
  if {$repair_group($i) ne $repair_group($j)} {
    set cost [expr {$cost + $repair_change}]
  }
  if {$length > $repair_soft} {
    set cost [expr {$cost + 100 * ($length - $repair_soft)}]
  }
  return [list [expr {$length > $repair_limit}] $cost]
}

# Added hops less the removed ones
proc ::scan::repair_delta {removed added} {
  set over 0
  set cost 0
  foreach hop $added {
    lassign [repair_hop {*}$hop] hop_over hop_cost
    set over [expr {$over + $hop_over}]
    set cost [expr {$cost + $hop_cost}]
  }
  foreach hop $removed {
    lassign [repair_hop {*}$hop] hop_over hop_cost
    set over [expr {$over - $hop_over}]
    set cost [expr {$cost - $hop_cost}]
  }
  return [list $over $cost]
}

# Better move: fewer hops over the limit, then lower cost
proc ::scan::repair_better {delta best} {
  lassign $delta over cost
  if {$over >= 0} {
    return 0
  }
  if {$best eq ""} {
    return 1
  }
  lassign [lindex $best 0] best_over best_cost
  return [expr {$over < $best_over || ($over == $best_over && $cost < $best_cost)}]
}

# Segments from first to last, forwards or backwards, with the hops inside the run
proc ::scan::repair_run {first last backwards} {
  set indices {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend indices $i
  }
  set removed {}
  set added {}
  if {$backwards} {
    for {set i $first} {$i < $last} {incr i} {
      lappend removed [list $i [expr {$i + 1}]]
      lappend added [list [expr {$i + 1}] $i]
    }
    set indices [lreverse $indices]
  }
  return [list $indices $removed $added]
}

proc ::scan::repair {segments limit} {
  variable repair_limit
  variable repair_soft
  variable repair_change
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set repair_limit [expr {$limit * $dbu}]
  set repair_soft [expr {20 * $dbu}]
  set repair_change [expr {30 * $dbu}]
  set longest_run 8

  # A hop that no move mends is not tried again, to bound the run time on a bad placement.
  set stuck [dict create]
  for {set attempt 0} {$attempt < 200} {incr attempt} {
    set count [llength $segments]
    repair_load $segments
    set gaps {}
    for {set g 0} {$g < $count - 1} {incr g} {
      if {[lindex [repair_hop $g [expr {$g + 1}]] 0]} {
        lappend gaps $g
      }
    }
    if {![llength $gaps]} {
      return $segments
    }

    set best ""
    foreach g $gaps {
      set h [expr {$g + 1}]
      set key [list [lindex $segments $g 3 end] [lindex $segments $h 3 0]]
      if {[dict exists $stuck $key]} {
        continue
      }

      # Run next to the hop, to another place
      set spans {}
      for {set size 1} {$size <= $longest_run} {incr size} {
        if {$g - $size + 1 >= 0} {
          lappend spans [list [expr {$g - $size + 1}] $g]
        }
        if {$h + $size - 1 < $count} {
          lappend spans [list $h [expr {$h + $size - 1}]]
        }
      }
      foreach span $spans {
        lassign $span first last
        if {$last - $first + 1 >= $count} {
          continue
        }
        set before [expr {$first - 1}]
        set after [expr {$last + 1 < $count ? $last + 1 : -1}]
        foreach backwards {0 1} {
          lassign [repair_run $first $last $backwards] indices removed added
          lappend removed [list $before $first] [list $last $after]
          lappend added [list $before $after]
          set run_delta [repair_delta $removed $added]
          set run_in [lindex $indices 0]
          set run_out [lindex $indices end]
          for {set p -1} {$p < $count} {incr p} {
            if {$p == $before || ($p >= $first && $p <= $last)} {
              continue
            }
            set q [expr {$p + 1 < $count ? $p + 1 : -1}]
            set delta [repair_delta [list [list $p $q]] [list [list $p $run_in] [list $run_out $q]]]
            set delta [lmap a $delta b $run_delta {expr {$a + $b}}]
            if {[repair_better $delta $best]} {
              set best [list $delta move $first $last $indices $p]
            }
          }
        }
      }

      # Run from elsewhere, into the hop
      for {set first 0} {$first < $count} {incr first} {
        for {set size 1} {$size <= $longest_run} {incr size} {
          set last [expr {$first + $size - 1}]
          if {$last >= $count || ($first <= $h && $last >= $g)} {
            break
          }
          set before [expr {$first - 1}]
          set after [expr {$last + 1 < $count ? $last + 1 : -1}]
          foreach backwards {0 1} {
            lassign [repair_run $first $last $backwards] indices removed added
            lappend removed [list $before $first] [list $last $after] [list $g $h]
            lappend added [list $before $after] [list $g [lindex $indices 0]] [list [lindex $indices end] $h]
            set delta [repair_delta $removed $added]
            if {[repair_better $delta $best]} {
              set best [list $delta move $first $last $indices $g]
            }
          }
        }
      }

      # Reversal from the hop
      # Inner hops of a reversed stretch run from each segment's tail to the head of the one
      # before it, which differ from the forward hops where a segment holds several flops.
      set inner_delta {0 0}
      for {set last [expr {$h + 1}]} {$last < $count} {incr last} {
        set inner_delta [lmap a $inner_delta b [repair_delta [list [list [expr {$last - 1}] $last]] \
          [list [list $last [expr {$last - 1}]]]] {expr {$a + $b}}]
        set after [expr {$last + 1 < $count ? $last + 1 : -1}]
        set delta [repair_delta [list [list $g $h] [list $last $after]] [list [list $g $last] [list $h $after]]]
        set delta [lmap a $delta b $inner_delta {expr {$a + $b}}]
        if {[repair_better $delta $best]} {
          set best [list $delta reverse $h $last]
        }
      }
      set inner_delta {0 0}
      for {set first [expr {$g - 1}]} {$first >= 0} {incr first -1} {
        set inner_delta [lmap a $inner_delta b [repair_delta [list [list $first [expr {$first + 1}]]] \
          [list [list [expr {$first + 1}] $first]]] {expr {$a + $b}}]
        set before [expr {$first - 1}]
        set delta [repair_delta [list [list $before $first] [list $g $h]] [list [list $before $g] [list $first $h]]]
        set delta [lmap a $delta b $inner_delta {expr {$a + $b}}]
        if {[repair_better $delta $best]} {
          set best [list $delta reverse $first $g]
        }
      }

      if {$best ne ""} {
        break
      }
      dict set stuck $key 1
    }
    if {$best eq ""} {
      return $segments
    }

    # Move or reversal taken
    incr ::scan::repair_moves
    if {[lindex $best 1] eq "reverse"} {
      lassign $best delta kind first last
      set segments [lreplace $segments $first $last {*}[lreverse [lrange $segments $first $last]]]
      continue
    }
    lassign $best delta kind first last indices p
    set run {}
    foreach i $indices {
      lappend run [lindex $segments $i]
    }
    set order {}
    if {$p < 0} {
      lappend order {*}$run
    }
    for {set i 0} {$i < $count} {incr i} {
      if {$i >= $first && $i <= $last} {
        continue
      }
      lappend order [lindex $segments $i]
      if {$i == $p} {
        lappend order {*}$run
      }
    }
    set segments $order
  }
  return $segments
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

proc ::scan::pin_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 917 "scan_stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Segments of one chain in order
# Four orders are tried: loops with the port hops weighed 10 and 1, a walk ordered for the flop
# hops alone and then with the port hops weighed 10, and that walk without the second pass. Of
# those whose hops all keep the limit after the detours and the repair and that change
# clock-gate group at most 10% more often than the last one, the one with the shortest port hops
# is taken. When no order keeps the limit the last one goes on to the FLW-921 stop.
proc ::scan::chain_order {segments pin_in pin_out limit} {
  variable xy
  variable group_of
  variable order_used
  set pieces [pieces $segments]
  set candidates {}
  foreach {shape weights} {loop {10} loop {1} walk {0 10} walk {0}} {
    set ::scan::repair_moves 0
    set ordered [repair [concat {*}[detour [order $pieces $pin_in $pin_out $shape $weights] $limit]] $limit]
    set flops {}
    foreach segment $ordered {
      lappend flops {*}[lindex $segment 3]
    }
    set changes 0
    set previous ""
    foreach inst $flops {
      if {$previous ne "" && $group_of($previous) ne $group_of($inst)} {
        incr changes
      }
      set previous $inst
    }
    set ports [expr {[distance $pin_in $xy([lindex $flops 0])] + [distance $xy([lindex $flops end]) $pin_out]}]
    set valid [expr {[dict get [hop_summary $flops] longest] <= $limit}]
    lappend candidates [list $valid $ports $changes $ordered "$shape $weights" $::scan::repair_moves]
  }
  set allowed [expr {[lindex $candidates end 2] * 1.1}]
  set best [lindex $candidates end]
  foreach candidate $candidates {
    lassign $candidate valid ports changes
    if {$valid && $changes <= $allowed && (![lindex $best 0] || $ports < [lindex $best 1])} {
      set best $candidate
    }
  }
  lappend order_used [lindex $best 4]
  lappend ::scan::repairs_used [lindex $best 5]
  return [lindex $best 3]
}

set ::scan::order_used {}
set ::scan::repairs_used {}
set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
  if {![dict exists $strips $index]} {
    utl::error FLW 914 "scan_stitch: $clk_total clk flops are too few for $clk_chains chains"
  }
  lappend chains [list clk [::scan::chain_order [dict get $strips $index] [::scan::pin_center $block "scan_in\[$index\]"] \
    [::scan::pin_center $block "scan_out\[$index\]"] $hop_limit]]
}
if {![llength $ring_segments]} {
  utl::error FLW 915 "scan_stitch: no flop on ring_clk"
}
lappend chains [list ring_clk [::scan::chain_order $ring_segments [::scan::pin_center $block "scan_in\[$clk_chains\]"] \
  [::scan::pin_center $block "scan_out\[$clk_chains\]"] $hop_limit]]

# Chain ends
# No chain ends on a synchronizer stage. When one does, the segment whose move
# to the end gives the shortest new hops goes there.
proc ::scan::hop_between {from to} {
  return [distance [tail $from] [head $to]]
}

set chain_flops {}
set index 0
foreach chain $chains {
  lassign $chain clock ordered
  set count [llength $ordered]
  if {[dict exists $synchronizers [lindex $ordered end 3 end]]} {
    set best ""
    for {set i 0} {$i < $count - 1} {incr i} {
      set segment [lindex $ordered $i]
      if {[dict exists $synchronizers [lindex $segment 3 end]]} {
        continue
      }
      set worst [::scan::hop_between [lindex $ordered end] $segment]
      if {$i > 0} {
        set worst [expr {max($worst, [::scan::hop_between [lindex $ordered [expr {$i - 1}]] [lindex $ordered [expr {$i + 1}]]])}]
      }
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $i]
      }
    }
    if {$best eq ""} {
      utl::error FLW 916 "scan_stitch: every segment of chain $index ends on a synchronizer stage"
    }
    set i [lindex $best 1]
    set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]
  }
  set flops_in_order {}
  foreach segment $ordered {
    lappend flops_in_order {*}[lindex $segment 3]
  }
  lappend chain_flops [list $clock $flops_in_order]
  incr index
}

# Hop limit
# Checked on every chain before any net changes. Port hops are left out, because the scan pins
# sit together on the north edge and most strips lie far from them.

# Flops of a chain that a flop reaches in hops within the limit
# When that set is not the whole chain, no order of the strip keeps the limit.
proc ::scan::reachable {flops start limit} {
  variable xy
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$limit * $dbu}]
  set cell [expr {max(1, int($reach))}]
  array set bins {}
  foreach inst $flops {
    lassign $xy($inst) x y
    lappend bins([expr {$x / $cell}],[expr {$y / $cell}]) $inst
  }
  set found [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    lassign $xy($inst) x y
    set bin_x [expr {$x / $cell}]
    set bin_y [expr {$y / $cell}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set near [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
        if {![info exists bins($near)]} {
          continue
        }
        foreach other $bins($near) {
          if {[dict exists $found $other]} {
            continue
          }
          lassign $xy($other) u v
          if {abs($x - $u) + abs($y - $v) <= $reach} {
            dict set found $other 1
            lappend queue $other
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set index 0
foreach chain $chain_flops {
  set over 0
  set previous ""
  foreach inst [lindex $chain 1] {
    if {$previous ne "" && [::scan::distance $::scan::xy($previous) $::scan::xy($inst)] > $hop_limit} {
      incr over
    }
    set previous $inst
  }
  if {$over} {
    set summary [::scan::hop_summary [lindex $chain 1]]
    set message [format "scan_stitch: chain %d has %d hops over SCAN_HOP_LIMIT (%s um), the longest %.1f um from %s to %s" \
      $index $over $hop_limit [dict get $summary longest] [[dict get $summary from] getName] [[dict get $summary to] getName]]
    set size [llength [lindex $chain 1]]
    set stranded ""
    foreach end [list [dict get $summary from] [dict get $summary to]] {
      set group [::scan::reachable [lindex $chain 1] $end $hop_limit]
      if {[llength $group] < $size && ($stranded eq "" || [llength $group] < [llength [lindex $stranded 1]])} {
        set stranded [list $end $group]
      }
    }
    if {$stranded ne ""} {
      lassign $stranded end group
      if {[llength $group] == 1} {
        append message [format ", and no order keeps the limit, because %s lies more than %s um from every other flop of the strip" \
          [$end getName] $hop_limit]
      } else {
        append message [format ", and no order keeps the limit, because %s and %d flops near it lie more than %s um from the other %d flops of the strip" \
          [$end getName] [expr {[llength $group] - 1}] $hop_limit [expr {$size - [llength $group]}]]
      }
    } else {
      append message ", though every flop of the strip can be reached within the limit"
    }
    utl::error FLW 921 $message
  }
  incr index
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
puts $report "Hops are Manhattan between cell centres, in um. Flop hops are capped at SCAN_HOP_LIMIT ($hop_limit um), port hops are not."
puts $report ""
puts $report "chain  clock     length  group changes  longest hop  over 20  over 40  scan_in hop  scan_out hop"
set total_between 0
set index 0
set ends {}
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
  set hops [::scan::hop_summary $ordered]
  puts $report [format "%5d  %-8s  %6d  %13d  %11.1f  %7d  %7d  %11.1f  %12.1f" $index $clock [llength $ordered] \
    $steps_between [dict get $hops longest] [dict get $hops over_20] [dict get $hops over_40] \
    [::scan::port_hop $scan_in [lindex $ordered 0]] [::scan::port_hop $scan_out [lindex $ordered end]]]
  lappend ends [format "%5d  %s -> %s  longest hop %s -> %s" $index [[lindex $ordered 0] getName] \
    [[lindex $ordered end] getName] [[dict get $hops from] getName] [[dict get $hops to] getName]]
  incr index
}
puts $report ""
puts $report "chain  first -> last  longest hop"
puts $report [join $ends \n]
puts $report ""
puts $report "[dict size $successor] flops keep their shift-register successor, $links_cut links over the hop limit cut, [dict size $synchronizers] synchronizer stages"
puts $report "$total_between steps of all chains go from one clock-gate group to another"
puts $report "orders taken (shape and port hop weights), chain by chain: [join $::scan::order_used {, }]"
puts $report "repair moves in the orders taken, chain by chain: [join $::scan::repairs_used {, }]"
close $report

utl::info FLW 919 "scan_stitch: [llength $flops] flops in [llength $chain_flops] chains, see scan_chains.rpt"
