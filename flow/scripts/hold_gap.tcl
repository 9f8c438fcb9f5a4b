# Worst hold slack at every hold endpoint of one database, at one corner, in one mode

source [file join [file dirname [info script]] spef_match.tcl]

proc stop {message} {
  puts "FAIL $message"
  puts "HOLD GAP FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER ""]
set mode [setting MODE ""]
set parasitics [setting PARASITICS ""]
if {$corner ni {WC BC}} {
  stop "CORNER is '$corner', not WC or BC"
}
if {$mode ni {func shift flow}} {
  stop "MODE is '$mode', not func, shift or flow"
}
if {$parasitics ni {spef placement global_routing}} {
  stop "PARASITICS is '$parasitics', not spef, placement or global_routing"
}

# Inputs
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set library_dir [file join $platform lib NLDM]
set process [dict get {WC SS BC FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
lappend libraries fakeram_256x128.lib

set database [setting ODB_FILE ""]
set dump [setting DUMP_FILE ""]
set sdc [file normalize [file join [file dirname [info script]] .. sdc dulcimer_sic.sdc]]
set required [lmap name $libraries {file join $library_dir $name}]
lappend required $database $sdc
if {$parasitics eq "spef"} {
  set spef [setting SPEF_FILE ""]
  lappend required $spef
}
foreach path $required {
  if {$path eq "" || ![file isfile $path]} {
    stop "missing file '$path'"
  }
}
if {$dump eq "" || ![file isdirectory [file dirname $dump]]} {
  stop "DUMP_FILE '$dump' is not in an existing folder"
}

suppress_message STA 1212
foreach name $libraries {
  read_liberty [file join $library_dir $name]
}
read_db $database
set block [ord::get_db_block]

# Parasitics
switch $parasitics {
  spef {
    set problems [spef_problems $block $spef]
    foreach problem $problems {
      puts "FAIL $problem"
    }
    if {[llength $problems] > 0} {
      stop "$spef is not an extraction of $database"
    }
    puts "ok   $spef matches $database"
    read_spef $spef
    set source $spef
  }
  placement {
    if {![info exists ::env(PLATFORM_DIR)]} {
      set ::env(PLATFORM_DIR) $platform
    }
    source [file join [file dirname [info script]] rc.tcl]
    estimate_parasitics -placement
    set source "placement estimate"
  }
  global_routing {
    if {![info exists ::env(PLATFORM_DIR)]} {
      set ::env(PLATFORM_DIR) $platform
    }
    source [file join [file dirname [info script]] rc.tcl]

    # The global-routing stage keeps its guides in the database. Where a database holds none, the
    # stage's guide file is read instead.
    set guides [setting GUIDE_FILE ""]
    if {[grt::have_routes]} {
      set source "global routes in $database"
    } elseif {$guides ne "" && [file isfile $guides]} {
      read_guides $guides
      set source "global routes from $guides"
    } else {
      stop "$database holds no global routes and GUIDE_FILE '$guides' is not a file"
    }
    if {![grt::have_routes]} {
      stop "no global routes after loading them ($source)"
    }
    estimate_parasitics -global_routing
    set source "global-routing estimate, $source"
  }
}

# Port register classes
# Found before the constraints, since case analysis on scan_en would cut the scan-in fan-out.
proc fanout_cells {ports} {
  set names {}
  foreach cell [get_fanout -from [get_ports $ports] -endpoints_only -only_cells -flat] {
    lappend names [get_full_name $cell]
  }
  return $names
}
set ingest_cells [fanout_cells {grid_tdata[*] grid_tvalid grid_tlast scan_in[*]}]
set ready_cells [fanout_cells res_tready]
if {[llength $ingest_cells] == 0 || [llength $ready_cells] == 0} {
  stop "no port registers found ([llength $ingest_cells] ingest, [llength $ready_cells] res_tready)"
}
set classes [dict create]
foreach name $ready_cells {
  dict set classes $name ready
}
set overlap 0
foreach name $ingest_cells {
  if {[dict exists $classes $name]} {
    incr overlap
  }
  dict set classes $name ingest
}

# Constraints
# Mode flow leaves SIGNOFF_MODE unset, as the flow's own stages do.
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1

# Shift mode with scan_en free
# With scan_en = 1 the timer drops the clock gates' CLK-to-GCLK rise arc and no gated register gets
# a clock (see check_clock.tcl, which also checks that scan_en reaches only SE pins). Left free,
# the gates keep the kit's delay at SE = 1, as in the project's clock check of shift mode.
# The case is held back while the constraints are read rather than removed afterwards. The port
# references are chosen during the read, and with scan_en at 1 the mean arrival leaves out the
# gated registers, which moves the port paths by up to 10.7 ps at FF. Sign-off takes the same
# reference pins in shift as in func.
if {$mode eq "shift"} {
  rename set_case_analysis sta_set_case_analysis
  set ::held_cases 0
  proc set_case_analysis {args} {
    set objects [lindex $args end]
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      incr ::held_cases
      return
    }
    sta_set_case_analysis {*}$args
  }
}
read_sdc $sdc
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename sta_set_case_analysis set_case_analysis
  if {$::held_cases != 1} {
    stop "the constraints set scan_en's case $::held_cases times in shift mode, not once"
  }
}
set_propagated_clock [all_clocks]

foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port reference of [string map {, {: }} $key]"
}

puts "Hold of $database, $corner corner, $mode mode, $source"

# Hold slack in ps, or "" for an unconstrained pin or port
set time_scale [expr {[sta::time_ui_sta 1.0] / 1e-12}]
proc hold_slack {object} {
  set value [get_property $object slack_min]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value * $::time_scale}]
}

# Scan hop behind an SI pin
# The hop runs back through plain buffers to the chain predecessor. It is given as the distance
# between the two cells' centres and as the routed length of its nets (empty before routing).
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set wire_paths [odb::dbWirePathItr]
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set length 0
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_shape]} {
      set shape [$::wire_shape cget -shape]
      if {![$shape isVia]} {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return $length
}

proc scan_hop {iterm} {
  set net [$iterm getNet]
  set routed 0
  set wired 1
  set buffers 0
  set from ""
  while {$net ne "NULL"} {
    set length [routed_length $net]
    if {$length eq ""} {
      set wired 0
    } else {
      set routed [expr {$routed + $length}]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      set from port
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      set from $inst
      break
    }
    incr buffers
    set net [[$inst findITerm A] getNet]
  }
  if {$from eq "" || $from eq "port"} {
    return [list port "" "" $buffers]
  }
  lassign [centre $from] x0 y0
  lassign [centre [$iterm getInst]] x1 y1
  set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]]
  set length [expr {$wired ? [format %.1f [expr {double($routed) / $::dbu}]] : ""}]
  return [list [string map {\\ {}} [$from getName]] $distance $length $buffers]
}

# Instances by their names in the timer, which carry no escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Endpoints
set rows {}
set unconstrained 0
foreach pin [all_registers -data_pins] {
  set port [get_property $pin lib_pin_name]
  if {$port ni {D SI}} {
    continue
  }
  set slack [hold_slack $pin]
  if {$slack eq ""} {
    incr unconstrained
    continue
  }
  set name [get_full_name $pin]
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  set class [expr {[dict exists $classes $cell] ? [dict get $classes $cell] : "register"}]
  set hop {"" "" "" ""}
  if {$port eq "SI"} {
    if {![dict exists $instances $cell]} {
      stop "no instance $cell in the database"
    }
    set hop [scan_hop [[dict get $instances $cell] findITerm SI]]
  }
  lappend rows [list $name $cell $slack $class {*}$hop]
}
set register_rows [llength $rows]

set srams [get_cells -quiet u_ram/u_sram_*/u_mem]
if {[llength $srams] != 8} {
  stop "[llength $srams] SRAMs found, not 8"
}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  set slack [hold_slack $pin]
  if {$slack eq ""} {
    continue
  }
  set name [get_full_name $pin]
  lappend rows [list $name [string range $name 0 [expr {[string last / $name] - 1}]] $slack sram "" "" "" ""]
}
set sram_rows [expr {[llength $rows] - $register_rows}]

foreach port [all_outputs] {
  set slack [hold_slack $port]
  if {$slack eq ""} {
    continue
  }
  lappend rows [list [get_full_name $port] port $slack output "" "" "" ""]
}
set output_rows [expr {[llength $rows] - $register_rows - $sram_rows}]

if {$register_rows == 0 || $sram_rows == 0 || $output_rows == 0} {
  stop "endpoints with a hold check: $register_rows register pins, $sram_rows SRAM pins, $output_rows outputs"
}

# Dump
set out [open $dump w]
puts $out "# hold_gap.tcl: $database, $corner, $mode, $source"
puts $out [join {endpoint instance slack_ps class hop_from hop_um hop_wire_um hop_buffers} \t]
foreach row [lsort -real -index 2 $rows] {
  lassign $row name cell slack class from distance length buffers
  puts $out [join [list $name $cell [format %.3f $slack] $class $from $distance $length $buffers] \t]
}
close $out

# Summary
set worst [lindex [lsort -real -index 2 $rows] 0]
set sta_worst [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "endpoints %d (register D and SI %d, SRAM inputs %d, outputs %d), %d register D and SI pins unconstrained" \
  [llength $rows] $register_rows $sram_rows $output_rows $unconstrained]
puts [format "port registers %d ingest, %d res_tready, %d in both (taken as ingest)" \
  [llength $ingest_cells] [llength $ready_cells] $overlap]
puts [format "worst hold %.3f ps at %s, worst hold of the design %.3f ps" \
  [lindex $worst 2] [lindex $worst 0] $sta_worst]
if {abs($sta_worst - [lindex $worst 2]) > 0.001} {
  stop "the design's worst hold endpoint is not among the dumped endpoints"
}
puts "dump $dump"
puts "HOLD GAP DONE"
