# Routed-database ECO: slew, capacitance and hold on extracted parasitics

# Runs as the density-fill stage's hook on the routed database and writes 6_1_fill.odb, from
# which the final report, GDS and views are made. 5_route.odb stays as it was, so that the ECO
# can be repeated without routing again. The final stage's variables are erased by then, so
# the flow passes what we need under ECO_ names.
set block [ord::get_db_block]
set eco_reports $::env(REPORTS_DIR)

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

proc eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_$tag.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_$tag.spef
  }
  file delete $::env(DESIGN_NAME).totCap
}

# Slew misses: driver, fanout and wire extent of each net
proc eco_list_electrical {file} {
  report_check_types -max_slew -violators > $file.raw
  set raw [open $file.raw]
  set out [open $file w]
  puts $out "pin  slew_ns  net  driver  fanout  wire_um"
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set seen [dict create]
  while {[gets $raw line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver ""
    set fanout 0
    foreach net_pin [get_pins -of_objects $net] {
      if {[get_property $net_pin direction] eq "output"} {
        set driver "[get_full_name $net_pin] [get_property [get_cells -of_objects $net_pin] ref_name]"
      } else {
        incr fanout
      }
    }
    set extent ""
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && $db_net ne ""} {
      set rect [$db_net getTermBBox]
      set extent [format "%.1fx%.1f" [expr {double([$rect dx]) / $scale}] [expr {double([$rect dy]) / $scale}]]
    }
    puts $out "$name  $slew  [get_full_name $net]  $driver  $fanout  $extent"
  }
  close $raw
  close $out
  puts "eco: [dict size $seen] pins over the slew limit, listed in [file tail $file]"
}

# Constraints with the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
eco_extract before
eco_report "routed database, extracted"
eco_list_electrical $eco_reports/6_eco_electrical_before.rpt

# Cell state before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are routed again
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $dirty] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $eco_reports/congestion_eco.rpt

# The router routes again every net that has guides, and global routing leaves guides on all
# of them. On r04, that made the ECO a full detailed route (1.1 million violations at 30%,
# 40 GB), so only the touched nets keep their guides.
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $dirty [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
puts "eco: $kept routed nets keep their wires"

# Routing of the touched nets, fill and supplies
detailed_route -output_drc $eco_reports/6_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
check_antennas -report_file $eco_reports/6_eco_antennas.log
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 930 "eco: nets left unrouted"
}

eco_extract after
eco_report "after the ECO, extracted"
eco_list_electrical $eco_reports/6_eco_electrical_after.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
