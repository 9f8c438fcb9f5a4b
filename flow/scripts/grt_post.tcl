# Hold after global routing, before detailed routing

# The flow's mode carries each register class's hold margin as clock-pin uncertainty, so an
# endpoint with negative hold slack here is below its margin. Detailed routing adds no delay, and
# run r16 reached sign-off from -5.55 ps in the flow's mode and missed the hold goal.
proc grt_hold_misses {} {
  # Paths die with the next timing update, so they are read into names at once.
  report_worst_slack -min
  return [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
  }]
}

set below [grt_hold_misses]

# The stage's repair ends at zero, and the legalization and the incremental route after it can
# leave a few endpoints a fraction of a picosecond short (trial t47: three at -0.20 ps at worst,
# then one at -0.08 ps after a round). Those get up to three more rounds of hold repair with the
# stock buffers.
# These rounds keep no setup margin: setup is not judged here, and sign-off judges it at zero.
# In trial t73 the stage's 10 ps (SETUP_SLACK_MARGIN) barred every further buffer on 25 ingest
# inputs at -8.39 ps of hold, whose setup at SS read +38.2 ps; one BUFx2 costs some 30 ps there.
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

foreach entry [lrange $below 0 49] {
  puts [format "grt_post: hold %7.2f ps at %s" {*}$entry]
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
