# Hold after global routing, before detailed routing

# The flow's mode carries each register class's hold margin as clock-pin uncertainty, so an
# endpoint with negative hold slack here is below its margin. Detailed routing adds no delay, so
# an endpoint left below its margin here misses the hold goal at sign-off.
proc grt_hold_misses {} {
  # Paths die with the next timing update, so they are read into names at once. The timer's
  # -slack_max 0 also returns slacks a hair above zero (+0.0005 ps, printed as 0.00), so only
  # negative slack counts.
  report_worst_slack -min
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      lappend misses [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $misses
}

set below [grt_hold_misses]

# The stage's repair ends at zero, and the legalization and the incremental route after it can
# leave a few endpoints a fraction of a picosecond short. Those get up to three more rounds of
# hold repair with the stock buffers.
# These rounds keep no setup margin, because setup is not judged here and sign-off judges it at
# zero. The stage's 10 ps (SETUP_SLACK_MARGIN) would bar a buffer on ingest inputs with less than
# 40 ps of setup at SS, since one BUFx2 costs some 30 ps there.
for {set round 1} {$round <= 3 && [llength $below] > 0 && ![info exists ::grt_hold_standalone]} {incr round} {
  puts "grt_post: [llength $below] hold endpoints below their margin, hold repair round $round"
  global_route -start_incremental
  repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_round_$round.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
  set below [grt_hold_misses]
}

# Slower cells on the path for what the rounds leave
# A hold buffer is a whole BUFx2, some 30 ps at SS for 12 ps at FF, and the resizer adds none
# where setup at SS has less room than that, so the rounds can leave ingest inputs a few ps short
# of hold with some 27 ps of setup at SS. There each buffer of
# fanout one on the endpoint's hold path may take a slower cell (its own size at a higher
# threshold voltage, then HB1xp67 to HB4xp67), one swap at a time: the first swap that clears
# the endpoint with setup at or above zero there is kept, else the one that gains most, and the
# next cell is tried. Legalization and the incremental route follow, and the endpoints are read
# again.
proc grt_hold_slower {master} {
  if {![regexp {^(BUFx\w+|HB(\d)xp67)_ASAP7_75t_(SL|L|R)$} $master -> base hb vt]} {
    return {}
  }
  set found {}
  foreach slower [lrange {SL L R} [expr {[lsearch {SL L R} $vt] + 1}] end] {
    lappend found ${base}_ASAP7_75t_$slower
  }
  set from [expr {$hb eq "" ? 1 : $hb + 1}]
  for {set size $from} {$size <= 4} {incr size} {
    lappend found HB${size}xp67_ASAP7_75t_R
  }
  return $found
}

proc grt_pin_slack {name side} {
  return [get_property [get_pins $name] slack_$side]
}

proc grt_hold_swap {endpoints} {
  set swapped 0
  foreach name $endpoints {
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0]
    if {$path eq ""} {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {[llength [grt_hold_slower [[$inst getMaster] getName]]] > 0 && [llength [$net getITerms]] == 2} {
        lappend cells $inst
      }
    }
    foreach inst $cells {
      set hold [grt_pin_slack $name min]
      if {$hold >= 0} {
        break
      }
      set original [[$inst getMaster] getName]
      set best [list $hold $original]
      foreach master [grt_hold_slower $original] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set try_hold [grt_pin_slack $name min]
        set try_setup [grt_pin_slack $name max]
        if {$try_setup >= 0 && $try_hold > [lindex $best 0]} {
          set best [list $try_hold $master]
          if {$try_hold >= 0} {
            break
          }
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      if {[lindex $best 1] ne $original} {
        incr swapped
        puts [format "grt_post: %s from %s to %s, hold at %s %+.2f ps" \
          [$inst getName] $original [lindex $best 1] $name [lindex $best 0]]
      }
    }
  }
  return $swapped
}

for {set round 1} {$round <= 2 && [llength $below] > 0 && ![info exists ::grt_hold_standalone]} {incr round} {
  puts "grt_post: [llength $below] hold endpoints below their margin, slower cells round $round"
  global_route -start_incremental
  set swapped [grt_hold_swap [lmap entry $below {lindex $entry 1}]]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_swap_$round.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
  set below [grt_hold_misses]
  if {$swapped == 0} {
    break
  }
}

foreach entry [lrange $below 0 49] {
  puts [format "grt_post: hold %8.3f ps at %s" {*}$entry]
}
if {[llength $below] > 50} {
  puts "grt_post: [expr {[llength $below] - 50}] more"
}
if {[llength $below] > 0} {
  # Kept for reading the misses; no later stage takes it.
  if {![info exists ::grt_hold_standalone]} {
    write_db $::env(RESULTS_DIR)/5_1_grt-hold.odb
  }
  error "grt_post: [llength $below] hold endpoints below their margin after global routing"
}
puts "grt_post: every hold endpoint clears its margin"
