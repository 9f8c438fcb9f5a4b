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

# Registers and ports in the fan-in of a net, up to a few gates deep
proc ::scan::sources_of {net depth} {
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources port:[$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return $sources
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend sources $inst
  } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sources {*}[sources_of [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $sources
}

proc ::scan::port_domain {name} {
  if {$name in {rst_n ring_rst_n}} {
    return async
  }
  if {[string match ring_in_* $name]} {
    return ring_clk
  }
  if {[string match scan_* $name]} {
    return ""
  }
  return clk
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

# Flops whose D pin sees a register or port of another domain
proc ::scan::foreign_captures {domain} {
  set captures [dict create]
  dict for {inst own} $domain {
    foreach source [sources_of [[$inst findITerm D] getNet] 3] {
      if {[string match port:* $source]} {
        set source_domain [port_domain [string range $source 5 end]]
      } else {
        set source_domain [dict get $domain $source]
      }
      if {$source_domain ne "" && $source_domain ne $own} {
        dict set captures $inst 1
      }
    }
  }
  return $captures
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
