# Scan chain check on a placed or later database (ODB_FILE, else 3_place.odb)

source [file join [file dirname [info script]] scan_util.tcl]

if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  set odb_file $::env(ODB_FILE)
} else {
  set odb_file $::env(RESULTS_DIR)/3_place.odb
}
read_db $odb_file
set block [ord::get_db_block]

set domain [::scan::flop_domains $block]
set failures {}

# Synchronizer stages
# A synchronizer stage may feed only its next stage, so in the chain its successor must be that
# stage and no chain ends on it. Qualified crossings (the configuration shadow into u_seq/pend_q)
# capture a held value and are free to shift anywhere.
set synchronizers [::scan::synchronizer_stages $domain]
if {![dict size $synchronizers]} {
  lappend failures "no synchronizer stage found (sic_sync flops that feed their next stage)"
}
dict for {stage next} $synchronizers {
  puts "synchronizer stage [$stage getName] -> [$next getName]"
}

# Scan enable on every flop
dict for {inst clock} $domain {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [::scan::clock_root $net] ne "scan_en"} {
    lappend failures "[$inst getName]: SE is not driven from scan_en"
  }
}

# Trace from each scan input to its scan output
set hop_limit [::scan::hop_limit]
set visited [dict create]
set lengths {}
set hop_lines {}
for {set index 0} {$index < 8} {incr index} {
  set expected_clock [expr {$index < 7 ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set chain_flops {}
  while {$net ne "NULL"} {
    set sinks [::scan::sinks_of $net]
    set scan_inputs {}
    foreach sink $sinks {
      if {![string match port:* $sink] && [[$sink getMTerm] getName] eq "SI"} {
        lappend scan_inputs $sink
      }
    }
    if {[llength $scan_inputs] == 0} {
      if {"port:scan_out\[$index\]" ni $sinks} {
        lappend failures "chain $index: ends after $length flops without reaching scan_out\[$index\]"
      }
      break
    }
    if {[llength $scan_inputs] > 1} {
      lappend failures "chain $index: splits into [llength $scan_inputs] SI pins after $length flops"
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $visited $inst]} {
      lappend failures "chain $index: [$inst getName] is already in chain [dict get $visited $inst]"
      break
    }
    dict set visited $inst $index
    if {[dict get $domain $inst] ne $expected_clock} {
      lappend failures "chain $index: [$inst getName] is on [dict get $domain $inst], not $expected_clock"
    }
    if {$last ne "" && [dict exists $synchronizers $last] && [dict get $synchronizers $last] ne $inst} {
      lappend failures "chain $index: synchronizer stage [$last getName] shifts into [$inst getName], not into its next stage [[dict get $synchronizers $last] getName]"
    }
    set last $inst
    lappend chain_flops $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [dict exists $synchronizers $last]} {
    lappend failures "chain $index: ends on synchronizer stage [$last getName]"
  }
  if {$length == 0} {
    lappend failures "chain $index: scan_in\[$index\] reaches no flop"
  }
  lappend lengths $length
  puts [format "chain %d  %-8s  %6d flops" $index $expected_clock $length]

  # Hops
  if {$length == 0} {
    continue
  }
  set hops [::scan::hop_summary $chain_flops]
  set longest [dict get $hops longest]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lappend hop_lines [format "%5d  %11.1f  %7d  %7d  %11.1f  %12.1f  %s -> %s" $index $longest \
    [dict get $hops over_20] [dict get $hops over_40] [::scan::port_hop $bterm [lindex $chain_flops 0]] \
    [expr {$scan_out eq "NULL" ? 0.0 : [::scan::port_hop $scan_out [lindex $chain_flops end]]}] \
    [[dict get $hops from] getName] [[dict get $hops to] getName]]
  if {$longest > $hop_limit} {
    lappend failures [format "chain %d: hop of %.1f um from %s to %s is over SCAN_HOP_LIMIT (%s um)" \
      $index $longest [[dict get $hops from] getName] [[dict get $hops to] getName] $hop_limit]
  }
}

# Hops are Manhattan between cell centres, in um, and the port hops are not capped.
puts ""
puts "chain  longest hop  over 20  over 40  scan_in hop  scan_out hop  longest hop between"
puts [join $hop_lines \n]
puts ""

# Coverage and balance
set missing [expr {[dict size $domain] - [dict size $visited]}]
if {$missing > 0} {
  lappend failures "$missing of [dict size $domain] scan flops are in no chain"
}
set clk_lengths [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {$spread > 8} {
  lappend failures "clk chains differ by $spread flops"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 930 "scan_check: [llength $failures] failures in $odb_file"
}
puts "scan_check: 8 chains, [dict size $domain] flops, clk chains within $spread flops, no hop over $hop_limit um,\
  [dict size $synchronizers] synchronizer stages followed by their next stage, PASS"
