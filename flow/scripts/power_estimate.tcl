# Power at TT with the workload's activity, on any database from the tree onwards

# A static estimate gives every clock net the full clock rate, gated or not. Here every pin that
# the workload's simulation saw keeps its own rate, and each clock buffer or inverter that the
# simulation never saw (a new tree) takes the rate of the gate or port that drives its branch.
# ACTIVITY is the activity file of a sign-off run (activity/activity.tcl), which names pins with
# dots for hierarchy and gives transitions per second and the duty.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "ESTIMATE FAIL $message"
  exit 1
}

set database [setting ODB_FILE ""]
set spef [setting SPEF_FILE ""]
set activity [setting ACTIVITY ""]
set table [setting POWER_TABLE ""]
set sdc [file normalize [file join [file dirname [info script]] .. sdc dulcimer_sic.sdc]]

# TT libraries
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set library_dir [file join $platform lib NLDM]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
lappend libraries fakeram_256x128.lib
set libraries [lmap name $libraries {file join $library_dir $name}]

foreach path [list {*}$libraries $database $activity $sdc {*}[expr {$spef ne "" ? $spef : {}}]] {
  if {$path eq "" || ![file exists $path]} {
    stop "missing file '$path'"
  }
}

suppress_message STA 1212
foreach path $libraries {
  read_liberty $path
}
read_db $database
set block [ord::get_db_block]

if {$spef ne ""} {
  read_spef $spef
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform
  }
  source [file join [file dirname [info script]] rc.tcl]
  estimate_parasitics -placement
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# Workload activity, keyed as the file keys it (hierarchy and pin both behind dots)
set rates [dict create]
set trailer 0
set file [open $activity]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {$trailer} {
      stop "activity after the loop that applies it: '$line'"
    }
    dict set rates [string map {\\ {}} $name] [list [expr {$density * 1e-9}] $duty]
    continue
  }
  # The file ends with its own loop that applies the table, which is not run here
  if {[regexp {^(foreach |\s|\}|$)} $line]} {
    set trailer 1
    continue
  }
  stop "unparsed activity line '$line'"
}
close $file
if {[dict size $rates] == 0} {
  stop "no activity in $activity"
}

proc rate_key {name} {
  return [string map {\\ {} / .} $name]
}

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set key [rate_key [get_full_name $pin]]
  if {[dict exists $rates $key]} {
    lassign [dict get $rates $key] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set key [rate_key [get_full_name $port]]
  if {[dict exists $rates $key] && [get_property $port direction] eq "input"} {
    lassign [dict get $rates $key] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
  }
}
puts [format "activity: %d pins and ports of %d names annotated" $annotated [dict size $rates]]

# Source of a clock branch: up through buffers and inverters to a gate output or a port
proc branch_rate {iterm} {
  global rates
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set key [rate_key [$bterm getName]]
      if {[dict exists $rates $key]} {
        return [dict get $rates $key]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set key [rate_key "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[dict exists $rates $key]} {
      return [dict get $rates $key]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return {}
}

# New clock buffers and inverters
set derived 0
set orphans 0
set branch_rates [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {$input eq "" || [$input getNet] eq "NULL"} {
    continue
  }
  set name "[$inst getName]/[[$input getMTerm] getName]"
  if {[dict exists $rates [rate_key $name]] || ![sta::is_clock [sta::find_pin $name]]} {
    continue
  }
  set rate [branch_rate $input]
  if {$rate eq ""} {
    incr orphans
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set_power_activity -pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -density [lindex $rate 0] -duty [lindex $rate 1]
    }
  }
  dict set branch_rates [rate_key $name] $rate
  incr derived
}
puts "activity: $derived new clock buffers take their branch's rate, $orphans found no source"

report_power

# Groups in mW
set groups [dict create]
set counts [dict create]
if {$table ne ""} {
  set out [open $table w]
  puts $out "instance\tcell\tgroup\tinput_rate\ttotal_w"
}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set rate ""
  if {[string match fakeram* $cell]} {
    set group sram
  } elseif {[string match ICG* $cell]} {
    set group clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
    set group register
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell] && [sta::is_clock [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]} {
    set key [rate_key [get_full_name [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]]
    if {[dict exists $rates $key]} {
      set rate [lindex [dict get $rates $key] 0]
    } elseif {[dict exists $branch_rates $key]} {
      set rate [lindex [dict get $branch_rates $key] 0]
    } else {
      set rate 0.0
    }
    # Branches that run in more than half the cycles against those behind a mostly closed gate
    set group [expr {$rate > 1.0 ? "clock_running" : "clock_gated"}]
  } else {
    set group logic
  }
  dict incr counts $group
  dict set groups $group [expr {[dict exists $groups $group] ? [dict get $groups $group] + $power : $power}]
  if {$table ne ""} {
    puts $out "$name\t$cell\t$group\t$rate\t$power"
  }
}
if {$table ne ""} {
  close $out
}
set total 0.0
set cells 0.0
foreach group {clock_running clock_gated clock_gate register logic sram} {
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
    dict set counts $group 0
  }
  set mw [expr {[dict get $groups $group] * 1e3}]
  set total [expr {$total + $mw}]
  if {$group ne "sram"} {
    set cells [expr {$cells + $mw}]
  }
  puts [format "power %-14s %7d cells %8.3f mW" $group [dict get $counts $group] $mw]
}
puts [format "power standard cells %.3f mW, total %.3f mW (SRAMs without the 4 mW access charge)" $cells $total]
