# Chains taken apart and stitched again on a saved database (ODB_FILE to ODB_OUT)

# The take-apart leaves the state that scan_stitch.tcl finds after global placement: every SI
# pin open, no scan port buffers, scan_in ports on nets without loads and scan_out ports open.
# Placement, spare groups and every other net stay as they are.
foreach name {ODB_FILE ODB_OUT REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 931 "scan_restitch: $name is not set"
  }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_util.tcl]

set instances_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]
set positions [dict create]
foreach inst [$block getInsts] {
  dict set positions [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc restitch_fail {message} {
  utl::error FLW 932 "scan_restitch: $message"
}

# Loads of a net on pins named pin_name
proc scan_inputs_on {net pin_name} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq $pin_name} {
      lappend found $iterm
    }
  }
  return $found
}

# Take-apart, chain by chain
set unstitched 0
set links_removed 0
for {set index 0} {$index < 8} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_buffer [$block findInst "scan_in_buffer_$index"]
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || $in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    restitch_fail "chain $index has no scan ports or port buffers"
  }

  set port_net [$scan_in getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1
      || [[lindex [$port_net getITerms] 0] getInst] ne $in_buffer} {
    restitch_fail "scan_in\[$index\] does not drive scan_in_buffer_$index alone"
  }
  set net [[$in_buffer findITerm Y] getNet]
  if {$net eq "NULL" || [$net getName] ne "scan_in_buffered_$index"} {
    restitch_fail "scan_in_buffer_$index does not drive scan_in_buffered_$index"
  }
  odb::dbInst_destroy $in_buffer
  set first_net $net

  set count 0
  while {1} {
    set scan_inputs [scan_inputs_on $net SI]
    set out_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $out_buffer && [[$iterm getMTerm] getName] eq "A"} {
        lappend out_pins $iterm
      }
    }
    if {[llength $scan_inputs] + [llength $out_pins] != 1} {
      restitch_fail "net [$net getName] of chain $index feeds [llength $scan_inputs] SI pins and [llength $out_pins] port buffers"
    }
    if {[llength $out_pins]} {
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      restitch_fail "[$inst getName] in chain $index is not a scan flop"
    }
    [lindex $scan_inputs 0] disconnect
    incr unstitched
    incr count
    if {$net eq $first_net} {
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        restitch_fail "scan_in_buffered_$index has other pins"
      }
      odb::dbNet_destroy $net
    } elseif {[string match scan_link_* [$net getName]]} {
      # A link net was made by the stitcher for an open QN, so only that QN may be left on it.
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        restitch_fail "link net [$net getName] has other pins"
      }
      odb::dbNet_destroy $net
      incr links_removed
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      restitch_fail "[$inst getName] in chain $index has an open QN"
    }
  }

  # Chain tail and the scan_out port
  set tail_net $net
  set port_net [[$out_buffer findITerm Y] getNet]
  if {$port_net eq "NULL" || [$port_net getName] ne "scan_out_buffered_$index" || [$scan_out getNet] ne $port_net
      || [llength [$port_net getITerms]] != 1} {
    restitch_fail "scan_out_buffer_$index does not drive scan_out\[$index\] alone"
  }
  odb::dbInst_destroy $out_buffer
  $scan_out disconnect
  odb::dbNet_destroy $port_net
  if {[string match scan_link_* [$tail_net getName]]} {
    if {[llength [$tail_net getITerms]] != 1 || [llength [$tail_net getBTerms]]} {
      restitch_fail "link net [$tail_net getName] has other pins"
    }
    odb::dbNet_destroy $tail_net
    incr links_removed
  }
  if {$count == 0} {
    restitch_fail "chain $index holds no flop"
  }
  puts "scan_restitch: chain $index taken apart, $count flops"
}

# Unstitched state
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    restitch_fail "[$inst getName] keeps an SI net after the take-apart"
  }
}
if {$flop_count != $unstitched} {
  restitch_fail "$unstitched flops taken out of the chains, but $flop_count scan flops in the block"
}
foreach net [$block getNets] {
  if {[regexp {^scan_(link_|in_buffered_|out_buffered_)} [$net getName]]} {
    restitch_fail "net [$net getName] is left after the take-apart"
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_buffer_} [$inst getName]]} {
    restitch_fail "instance [$inst getName] is left after the take-apart"
  }
}
puts "scan_restitch: $unstitched flops unstitched, 16 port buffers and $links_removed link nets removed"

source [file join [file dirname [info script]] scan_stitch.tcl]

# Same cells in the same places
set instances_after [llength [$block getInsts]]
set nets_after [llength [$block getNets]]
if {$instances_after != $instances_before || $nets_after != $nets_before} {
  restitch_fail "instances $instances_before to $instances_after, nets $nets_before to $nets_after"
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $positions $name]} {
    restitch_fail "instance $name is new"
  }
  if {[dict get $positions $name] ne [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr moved
  }
}
if {$moved} {
  restitch_fail "$moved instances moved or changed status"
}
puts "scan_restitch: $instances_after instances and $nets_after nets, as before, none moved"

write_db $::env(ODB_OUT)
