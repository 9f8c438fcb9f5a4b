# Routed-database ECO by threshold-voltage swaps, on extracted parasitics

# Runs as the density-fill stage's hook and writes 6_1_fill.odb. A cell and its other-Vt twins
# share footprint and pins, so a swap needs no new placement or routing. Slew misses get a faster
# driver, hold misses slower cells on their data paths where setup has room.
set block [ord::get_db_block]

# The stage has already copied 5_route.odb to 6_1_fill.odb. Removed here, so that a failed ECO
# leaves no target behind for make to take as built.
file delete $::env(RESULTS_DIR)/6_1_fill.odb
set ::eco_ladder {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}

# Twin of a master one step slower (+1) or faster (-1), or empty
proc eco_twin {master step} {
  set ladder $::eco_ladder
  set name [$master getName]
  foreach suffix $ladder {
    if {[string match *$suffix $name]} {
      set index [expr {[lsearch $ladder $suffix] + $step}]
      if {$index < 0 || $index >= [llength $ladder]} {
        return ""
      }
      set twin [[ord::get_db] findMaster "[string range $name 0 end-[string length $suffix]][lindex $ladder $index]"]
      return [expr {$twin eq "NULL" ? "" : $twin}]
    }
  }
  return ""
}

# Database instance of a timing pin
# Database names escape brackets and slashes, so a lookup by the timing name misses flops and
# tree buffers.
proc eco_inst {pin} {
  foreach object [sta::sta_to_db_pin $pin] {
    if {$object ne "NULL" && $object ne "" && [catch {$object getInst} inst] == 0} {
      return $inst
    }
  }
  return ""
}

# Output pins of a path's data part, from the endpoint back to the launching register
# The launching register's clock pin ends it. Asking the timer whether a pin is a clock can
# rebuild its clock network and free the path being read (signal 11), so the database's net
# type decides.
proc eco_path_outputs {path_end} {
  set outputs {}
  foreach pin [[$path_end path] pins] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        break
      }
    } elseif {$direction eq "output"} {
      lappend outputs [get_full_name $pin]
    }
  }
  return $outputs
}

# Swap through the timer
# Swaps go through the timer's own cell replacement, so that its delays follow them.
proc eco_swap {pin twin} {
  replace_cell [get_cells -of_objects $pin] [$twin getName]
}

# Pins over the slew limit, from the checks report
proc eco_slew_pins {} {
  set file $::env(RESULTS_DIR)/6_eco_slew.txt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins [get_pins $name]
    }
  }
  close $stream
  return $pins
}

# The timer's incremental worst slack can keep an endpoint's slack from an update that had its
# arrival but no required time yet, and then reads minus the arrival where the path has ample
# slack. Arrivals are invalidated first, so the summary reads a fresh search.
proc eco_summary {title} {
  sta::arrivals_invalid
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -violators
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
}

# Parasitics of the routed database, each corner
# Hold is judged here as sign-off judges it, and the ECO's own target carries the margin.
set ::clock_tree_built 1
set ::env(FLOW_HOLD_STAGE) routed
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

# Extraction in a session of its own
# OpenRCX rewrites the wires of the database that it extracts, and a database written after it
# loses the router's patch shapes, which leaves thousands of V1 enclosure markers in the GDS
# (runs/r09_clean_run.rst). The routed database here stays as the router left it.
set extract [open $::env(RESULTS_DIR)/6_eco_extract.tcl w]
puts $extract "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $extract "define_process_corner -ext_model_index 0 X"
puts $extract "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extract "write_spef $::env(RESULTS_DIR)/6_eco.spef"
close $extract
file delete $::env(RESULTS_DIR)/6_eco.spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(RESULTS_DIR)/6_eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $::env(RESULTS_DIR)/6_eco.spef]} {
  error "eco: extraction wrote no 6_eco.spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
eco_summary "routed database, extracted"

# Slew: faster drivers
set swaps 0
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  foreach pin [eco_slew_pins] {
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $net_pin direction] eq "output"} {
        set inst [eco_inst $net_pin]
        if {$inst ne ""} {
          dict set drivers [$inst getName] [list $inst $net_pin]
        }
      }
    }
  }
  set changed 0
  dict for {name entry} $drivers {
    lassign $entry inst net_pin
    set twin [eco_twin [$inst getMaster] -1]
    if {$twin ne ""} {
      eco_swap $net_pin $twin
      incr changed
    }
  }
  incr swaps $changed
  if {!$changed} {
    break
  }
}
puts "eco: $swaps drivers swapped to a faster Vt for slew"

# Setup: a faster cell on each path under the target, where hold keeps its room
# Setup is mended up to a target above zero, since the flow's mode and sign-off's func mode
# still pick their reference registers in sessions of different corners.
set setup_target $::env(ECO_SWAP_SETUP_TARGET)
set hold_room $::env(ECO_SWAP_HOLD_ROOM)
set setup_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set paths [lmap path_end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1] {
    eco_path_outputs $path_end
  }]
  set changed 0
  foreach outputs $paths {
    foreach name $outputs {
      set pin [get_pins $name]
      set inst [eco_inst $pin]
      if {$inst eq "" || [[$inst getMaster] isBlock]} {
        continue
      }
      set twin [eco_twin [$inst getMaster] -1]
      if {$twin eq "" || [get_property $pin slack_min] < $hold_room} {
        continue
      }
      eco_swap $pin $twin
      incr changed
      break
    }
  }
  incr setup_swaps $changed
  if {!$changed} {
    break
  }
}
puts "eco: $setup_swaps cells swapped to a faster Vt for setup"

# Hold: slower cells on each path under the target, where setup keeps the margin
# The target sits above zero because a flat timing run at the top reads hold a few ps worse
# inside the block than the block alone.
set hold_target $::env(ECO_SWAP_HOLD_TARGET)
set setup_room $::env(ECO_SWAP_SETUP_ROOM)
set hold_swaps 0
for {set round 0} {$round < 6} {incr round} {
  # Path objects die with the next timing update, so each path is read into names first.
  set paths [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
    eco_path_outputs $path_end
  }]
  set changed 0
  foreach outputs $paths {
    foreach name $outputs {
      set pin [get_pins $name]
      set inst [eco_inst $pin]
      if {$inst eq "" || [[$inst getMaster] isBlock]} {
        continue
      }
      set twin [eco_twin [$inst getMaster] 1]
      if {$twin eq "" || [get_property $pin slack_max] < $setup_room} {
        continue
      }
      eco_swap $pin $twin
      incr changed
      break
    }
  }
  incr hold_swaps $changed
  if {!$changed} {
    break
  }
}
puts "eco: $hold_swaps cells swapped to a slower Vt for hold"

eco_summary "after the swaps"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
