# Insertion delay, skew and SRAM clock lead on any database from clock tree synthesis onwards

source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] spef_match.tcl]

# Limits in ps, binding at the slow corner, and the SRAM clock lead's floor at the fast one
set insertion_limit 400.0
set skew_limit 80.0
set lead_low 40.0
set lead_high 80.0
set lead_fast_low 25.0

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc stop {message} {
  fail $message
  puts "CLOCK FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER WC]
set mode [setting MODE func]
if {$corner ni {WC BC}} {
  stop "CORNER is $corner, not WC or BC"
}
if {$mode ni {func shift}} {
  stop "MODE is $mode, not func or shift"
}
set binding [expr {$corner eq "WC"}]

# Libraries of the corner, as the flow reads them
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
set spef [setting SPEF_FILE ""]
set sdc [file normalize [file join [file dirname [info script]] .. sdc dulcimer_sic.sdc]]
set required [lmap name $libraries {file join $library_dir $name}]
lappend required $database $sdc
foreach path $required {
  if {$path eq "" || ![file exists $path]} {
    stop "missing file '$path'"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  stop "no extraction at $spef"
}

# The kit's Liberty raises STA-1212 on thousands of timing groups of output pins, which would
# bury the report.
suppress_message STA 1212
foreach name $libraries {
  read_liberty [file join $library_dir $name]
}
read_db $database
set block [ord::get_db_block]

# Extraction of this database
# A file left from an earlier build or from another variant can stand where sign-off writes its
# extraction, so its nets, pins and cell masters must be this database's.
if {$spef ne ""} {
  set problems [spef_problems $block $spef]
  foreach problem $problems {
    fail $problem
  }
  if {[llength $problems] > 0} {
    stop "$spef is not an extraction of $database"
  }
  pass "$spef matches $database: every net, pin and cell master, and a D_NET for every routed net"
  read_spef $spef

  # Every driver on a net must carry parasitics after reading
  # The tree builder's dummy loads drive no net, so theirs stay unannotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set counts [dict create]
  set kind ""
  set unconnected 0
  set strays {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) ((partially )?unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$cut + 1}] end]]}]
    if {$kind eq "unannotated" && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr unconnected
    } else {
      lappend strays "$name ([expr {$kind eq "" ? "not understood" : $kind}])"
    }
  }
  if {[llength $strays] > 0} {
    stop "[llength $strays] drivers on a net lack parasitics after reading $spef (first: [join [lrange $strays 0 2] {, }])"
  }
  if {[lsort [dict keys $counts]] ne {{partially unannotated} unannotated} ||
      [dict get $counts unannotated] != $unconnected || [dict get $counts {partially unannotated}] != 0} {
    stop "the parasitic annotation report was not understood: '[string range $annotation 0 200]'"
  }
  pass "parasitics on every driver with a net; $unconnected drivers without a net have none"
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform
  }
  source [file join [file dirname [info script]] rc.tcl]
  estimate_parasitics -placement
}

# Constraints with the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Loads below a net through plain buffers
proc buffered_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend loads $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $loads
}

# Shift mode with scan_en free
# OpenSTA drops a cell's unconditional arcs between two pins once a conditional arc between them
# is true. SE = 1 makes the clock gate's conditional CLK-to-GCLK fall arc true, so the rise arc,
# which only the unconditional group carries, goes too and no gated register gets a clock. With
# scan_en left free the gate keeps that rise arc, which is the kit's delay at SE = 1 as well.
# This gives the shift tree exactly only if scan_en reaches nothing but SE pins, every gated
# branch holds only buffers and every register takes the rising edge, so all three are checked.
if {$mode eq "shift"} {
  set strays 0
  foreach iterm [buffered_loads [[$block findBTerm scan_en] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "SE" || ![regexp {^(SDFH|ICG)} [$master getName]]} {
      fail "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$master getName])"
      incr strays
    }
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [buffered_loads $output] {
      # The tree builder's dummy loads drive nothing.
      set drives 0
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {$drives && [[$iterm getMTerm] getName] ni {CLK clk}} {
        fail "gated branch of [$inst getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr strays
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  clock_update
  set falling [llength [all_registers -fall_clock [all_clocks] -clock_pins]]
  if {$falling > 0} {
    fail "$falling register clock pins take a falling clock edge"
    incr strays
  }
  if {$strays > 0} {
    stop "shift mode cannot be timed with scan_en free"
  }
  pass "shift mode timed with scan_en free: it reaches only SE pins, and the gated branches of\
    $gates clock gates hold only buffers down to rising-edge clock pins"
}
clock_update

puts "Clock check of $database, $corner corner, $mode mode,\
  [expr {$spef eq "" ? "placement parasitics" : "parasitics from $spef"}]"

# Late arrival of the active edge at a register clock pin, from the clock port, in ps
proc active_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active eq ""} {
    return ""
  }
  set latest ""
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Register arrivals by clock
# SRAM clock pins are scheduled apart from the registers, so they stay out of insertion and skew.
set arrivals [dict create]
set means [dict create]
foreach clock {clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in the constraints"
    continue
  }
  set pins {}
  set unmeasured 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set time [active_arrival $pin $clock]
    if {$time eq ""} {
      incr unmeasured
      continue
    }
    lappend pins [list [get_full_name $pin] $time]
  }
  if {$unmeasured > 0} {
    fail "$clock: $unmeasured register clock pins have no arrival"
  }
  if {[llength $pins] == 0} {
    fail "$clock reaches no register"
    continue
  }
  dict set arrivals $clock $pins
  set sorted [lsort -real -index 1 $pins]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  set skew [expr {$late - $early}]
  set mean [clock_mean [lmap entry $pins {lindex $entry 1}]]
  dict set means $clock $mean

  set figure [format "%s insertion %.1f ps at %s (%d registers, mean %.1f ps)" $clock $late $late_pin \
    [llength $pins] $mean]
  if {!$binding} {
    pass "$figure, no limit at $corner"
  } elseif {$late <= $insertion_limit} {
    pass "$figure, limit [format %.0f $insertion_limit] ps"
  } else {
    fail "$figure, limit [format %.0f $insertion_limit] ps"
  }
  set figure [format "%s skew %.1f ps between late arrivals at %s (%.1f ps) and %s" $clock $skew \
    $early_pin $early $late_pin]
  if {!$binding} {
    pass "$figure, no limit at $corner"
  } elseif {$skew <= $skew_limit} {
    pass "$figure, limit [format %.0f $skew_limit] ps"
  } else {
    fail "$figure, limit [format %.0f $skew_limit] ps"
  }

  # The spare flops count as the sinks they are. The function registers alone, for comparison
  # with builds that had no spares.
  set function [lsort -real -index 1 [lsearch -all -inline -not -glob -index 0 $pins spare_*]]
  if {[llength $function] > 0 && [llength $function] < [llength $pins]} {
    lassign [lindex $function 0] early_pin early
    lassign [lindex $function end] late_pin late
    puts [format "note %s without the %d spare flops: insertion %.1f ps at %s, skew %.1f ps from %s" $clock \
      [expr {[llength $pins] - [llength $function]}] $late $late_pin [expr {$late - $early}] $early_pin]
  }
}

# SRAM clock lead over the registers that launch into wd_in
set leads [clock_sram_leads $block clk]
set srams [lsort -unique [lmap entry $leads {lindex $entry 0}]]
if {[llength $srams] != 8 || [llength $leads] != 8} {
  fail "[llength $leads] SRAM clock leads on [llength $srams] SRAMs, not one on each of 8"
}
foreach entry $leads {
  lassign $entry name pair - time lead
  if {$time eq ""} {
    fail "$name/clk has no arrival of clk or pair $pair has no launch registers"
    continue
  }
  set figure [format "%s/clk at %.1f ps, lead %.1f ps over the mean of pair %s's wr_word_q and ing_word_q (%.1f ps)" \
    $name $time $lead $pair [expr {$time + $lead}]]
  if {$binding} {
    set good [expr {$lead >= $lead_low && $lead <= $lead_high}]
    set limit "window [format %.0f $lead_low] to [format %.0f $lead_high] ps"
  } else {
    set good [expr {$lead >= $lead_fast_low}]
    set limit "at least [format %.0f $lead_fast_low] ps at $corner"
  }
  if {$good} {
    pass "$figure, $limit"
  } else {
    fail "$figure, $limit"
  }
}

# Hold buffers in each channel
# The resizer names its hold buffers hold<N>, so the count goes by the last part of the name.
set hold_counts [dict create]
set channels [dict create]
dict for {pair halves} [slice_srams $block] {
  set box_a [[dict get $halves a] getBBox]
  set box_b [[dict get $halves b] getBBox]
  dict set channels $pair [list [$box_a xMax] [expr {min([$box_a yMin], [$box_b yMin])}] \
    [$box_b xMin] [expr {max([$box_a yMax], [$box_b yMax])}]]
  dict set hold_counts $pair 0
}
set hold_total 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_total
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {pair area} $channels {
    lassign $area xmin ymin xmax ymax
    if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
      dict incr hold_counts $pair
    }
  }
}
dict for {pair count} $hold_counts {
  pass "$count hold buffers in the channel of pair $pair ($hold_total in the block)"
}

# Port registers against the mean arrival
if {[dict exists $arrivals clk]} {
  set clk_pins [dict create]
  foreach entry [dict get $arrivals clk] {
    dict set clk_pins {*}$entry
  }
  set mean [dict get $means clk]
  set time_scale [expr {[sta::time_ui_sta 1.0] / 1e-12}]

  # Each port register's offset, on request
  set offsets_file [setting PORT_OFFSETS_FILE ""]
  if {$offsets_file ne ""} {
    set offsets_out [open $offsets_file w]
    puts $offsets_out "# $corner corner, $mode mode, mean of clk [format %.1f $mean] ps"
    puts $offsets_out "group\tclock pin\toffset (ps)"
  }
  foreach {label direction ports} {
    "grid_tdata, grid_tvalid, grid_tlast" in {grid_tdata[*] grid_tvalid grid_tlast}
    "grid_tready" out grid_tready
    "res_tready" in res_tready
    "res_tdata, res_tvalid, res_tlast" out {res_tdata[*] res_tvalid res_tlast}
  } {
    if {$direction eq "in"} {
      set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells -flat]
    }
    set offsets {}
    foreach cell $cells {
      foreach pin [get_pins -quiet -of_objects $cell] {
        set name [get_full_name $pin]
        if {[dict exists $clk_pins $name]} {
          lappend offsets [expr {[dict get $clk_pins $name] - $mean}]
          if {$offsets_file ne ""} {
            puts $offsets_out [format "%s\t%s\t%+.1f" [lindex $ports 0] $name [lindex $offsets end]]
          }
        }
      }
    }
    if {[llength $offsets] == 0} {
      fail "no clk register on $label"
      continue
    }
    # Worst port slack beside the offsets: setup binds at the slow corner, hold at the fast one
    set delay [expr {$binding ? "max" : "min"}]
    if {$direction eq "in"} {
      set path [lindex [find_timing_paths -from [get_ports $ports] -path_delay $delay] 0]
    } else {
      set path [lindex [find_timing_paths -to [get_ports $ports] -path_delay $delay] 0]
    }
    set slack [expr {$path eq "" ? "none" : [format "%.1f ps" [expr {[get_property $path slack] * $time_scale}]]}]
    pass [format "%d registers on %s, %+.1f to %+.1f ps from the mean of clk (%.1f ps), worst %s slack %s" \
      [llength $offsets] $label [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean \
      [expr {$binding ? "setup" : "hold"}] $slack]
  }
  if {$offsets_file ne ""} {
    close $offsets_out
  }
}

if {$failures > 0} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
