# Hold after global routing, before detailed routing

# The flow's mode carries each register class's hold margin as clock-pin uncertainty, so an
# endpoint with negative hold slack here is below its margin. Detailed routing adds no delay, and
# run r16 reached sign-off from -5.55 ps in the flow's mode and missed the hold goal.
# Paths die with the next timing update, so they are read into names at once.
report_worst_slack -min
set below [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}]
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
