# Netlist queries shared by scan stitching and the scan chain check

namespace eval ::scan {
  variable root_cache [dict create]
}

# Instances that only pass a signal on
proc ::scan::is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

proc ::scan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::scan::input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The port that a clock net comes from, through buffers and clock gates
proc ::scan::clock_root {net} {
  variable root_cache
  set start $net
  if {[dict exists $root_cache $start]} {
    return [dict get $root_cache $start]
  }
  set root ""
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master_name]} {
      set net [input_net_of $inst]
    } else {
      break
    }
  }
  dict set root_cache $start $root
  return $root
}

# Input pins that a net reaches through repeaters, and output ports as port:NAME
proc ::scan::sinks_of {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_of [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ::scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# Scan flops and the clock port of each
proc ::scan::flop_domains {block} {
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ring_clk}} {
      utl::error FLW 911 "scan: [$inst getName] is clocked from '$root', not from clk or ring_clk"
    }
    dict set domain $inst $root
  }
  return $domain
}

# The one scan flop that a flop's output reaches, through at most one gate, or ""
# SI pins and the scan_out ports are scan loads and are skipped, so a stitched flop is read the
# same as an unstitched one.
proc ::scan::functional_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set targets {}
  foreach sink [sinks_of $net] {
    if {[string match port:scan_out* $sink]} {
      continue
    }
    if {[string match port:* $sink]} {
      return ""
    }
    set load [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {[string match SDFH* [[$load getMaster] getName]]} {
      if {$pin eq "SI"} {
        continue
      }
      lappend targets $load
      continue
    }
    foreach iterm [$load getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach gate_sink [sinks_of [$iterm getNet]] {
          if {[string match port:* $gate_sink]} {
            return ""
          }
          lappend targets [$gate_sink getInst]
        }
      }
    }
  }
  set targets [lsort -unique $targets]
  if {[llength $targets] == 1 && [string match SDFH* [[[lindex $targets 0] getMaster] getName]]} {
    return [lindex $targets 0]
  }
  return ""
}

# Synchronizer stages and the next stage of each
# Every synchronizer of the block is a sic_sync instance. Its flops were replaced by scan flops
# in the top module, so they are found by the instance's hierarchical name. A stage whose output
# feeds a flop of the same instance is mapped to that flop, and the last stage is left out.
proc ::scan::synchronizer_stages {domain} {
  set paths [dict create]
  foreach module_inst [[ord::get_db_block] getModInsts] {
    if {[string match sic_sync* [[$module_inst getMaster] getName]]} {
      dict set paths [$module_inst getHierarchicalName] 1
    }
  }
  set stages [dict create]
  dict for {inst clock} $domain {
    if {![regexp {^(.*)/[^/]*$} [$inst getName] -> path] || ![dict exists $paths $path]} {
      continue
    }
    set next [functional_successor $inst]
    if {$next ne "" && [string first "$path/" [$next getName]] == 0} {
      dict set stages $inst $next
    }
  }
  return $stages
}

# Hops
# A hop is the Manhattan distance between cell centres, in um. Port hops run from the pin
# centre to the cell centre of the chain's first or last flop.
proc ::scan::hop_limit {} {
  set limit 40
  if {[info exists ::env(SCAN_HOP_LIMIT)] && $::env(SCAN_HOP_LIMIT) ne ""} {
    set limit $::env(SCAN_HOP_LIMIT)
  }
  if {![string is double -strict $limit] || $limit <= 0} {
    utl::error FLW 922 "scan: SCAN_HOP_LIMIT '$limit' is not a length in um"
  }
  return $limit
}

proc ::scan::distance {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {double(abs($from_x - $to_x) + abs($from_y - $to_y)) / $dbu}]
}

proc ::scan::port_hop {bterm inst} {
  set box [$bterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [distance $pin [center $inst]]
}

# Longest hop of a chain with its two flops, and the hops over 20 and over 40 um
proc ::scan::hop_summary {flops} {
  set longest 0.0
  set from ""
  set to ""
  set over_20 0
  set over_40 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      set length [distance [center $previous] [center $inst]]
      if {$length > $longest} {
        set longest $length
        set from $previous
        set to $inst
      }
      if {$length > 20} {
        incr over_20
      }
      if {$length > 40} {
        incr over_40
      }
    }
    set previous $inst
  }
  return [dict create longest $longest from $from to $to over_20 $over_20 over_40 $over_40]
}
