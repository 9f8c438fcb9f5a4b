# Slice registers and their slots, shared by slice_place.tcl and check_slices.tcl

# Register names
# Lane p is u_lane_<p> (or lane p of a generate loop). Bits may carry one or two indices,
# since a packed array keeps its shape in some front ends and is flattened in others.
# Synthesis names a register after the output port that it drives where there is one
# (rd_word for rd_word_q), so the _q of a bus name is optional.
set ::slice_lane {^(?:u_lane_|g_lanes?\[)([0-9]+)\]?(?:\.u_lane)?/(?:[^/]*/)*}
set ::slice_buses {
  rd_word_q   channel
  wr_word_q   channel
  acc_i_q     column
  acc_q_q     column
  phase_q     column
  tap_phase_q column
}
set ::slice_ingest {^u_ram/(?:[^/]*/)*(?:g_pair\[([0-9]+)\]\.)?ing_word_q((?:\[[0-9]+\])+)}

# Rows above the SRAM row left free under the columns, for the channel mouth
set ::slice_column_gap 4

# Centre to centre distance of neighbouring slices, in um
# It is fixed rather than taken from the cells, so that a slot stays where it is when
# repair resizes a register.
set ::slice_pitch 2.16

proc slice_is_register {master} {
  set clock 0
  set data 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {[$mterm getName] eq "D"} {
      set data 1
    }
  }
  return [expr {$clock && $data}]
}

proc slice_indices {text} {
  return [regexp -all -inline {[0-9]+} $text]
}

# SRAMs by pair: dict pair -> {a inst b inst}
proc slice_srams {block} {
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(^|/)u_sram_([ab])([0-9]+)/} $name -> - half pair]} {
      dict set srams $pair $half $inst
    }
  }
  return $srams
}

# Centre height of each bit of an SRAM bus: dict bit -> y
proc slice_pin_heights {inst bus} {
  set heights [dict create]
  foreach iterm [$inst getITerms] {
    if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" [[$iterm getMTerm] getName] -> bit]} {
      set box [$iterm getBBox]
      dict set heights $bit [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return $heights
}

# Sliced registers: list of {inst bus lane bit kind}, with bit the list of indices
proc slice_registers {block} {
  global slice_lane slice_buses slice_ingest
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![slice_is_register $master]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {bus kind} $slice_buses {
      set stem [regsub {_q$} $bus {}]
      if {[regexp "${slice_lane}${stem}(?:_q)?((?:\\\[\[0-9\]+\\\])+)" $name -> lane bits]} {
        lappend found [list $inst $bus $lane [slice_indices $bits] $kind]
        break
      }
    }
    if {[regexp $slice_ingest $name -> pair bits]} {
      set bits [slice_indices $bits]
      if {$pair eq ""} {
        set pair [lindex $bits 0]
        set bits [lrange $bits 1 end]
      }
      lappend found [list $inst ing_word_q $pair $bits ingest]
    }
  }
  return $found
}

# Slots: dict instance name -> {x y bus lane bit}, x the centre and y the row, in database units
# Channel registers take the row that holds the centre of their SRAM pin, read from the placed
# macro. The 0.288 um pin pitch against 0.27 um rows rules out a fixed row step. Read registers
# sit in the middle of the channel, write registers to its west and ingest registers to its east.
# Column registers stand bit 0 at the bottom above the channel, one column a bus, side by side.
proc slice_slots {block} {
  global slice_buses slice_column_gap slice_pitch slice_rank
  array unset slice_rank
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pitch [expr {round($slice_pitch * [$block getDbUnitsPerMicron])}]
  set srams [slice_srams $block]
  set registers [slice_registers $block]

  set columns {}
  foreach {bus kind} $slice_buses {
    if {$kind eq "column"} {
      lappend columns $bus
    }
  }

  set slots [dict create]
  foreach register $registers {
    lassign $register inst bus lane bits kind
    if {![dict exists $srams $lane a] || ![dict exists $srams $lane b]} {
      error "no SRAM pair $lane for [$inst getName]"
    }
    set sram_a [dict get $srams $lane a]
    set sram_b [dict get $srams $lane b]
    set middle [expr {([[$sram_a getBBox] xMax] + [[$sram_b getBBox] xMin]) / 2}]

    if {$kind eq "column"} {
      set top [expr {max([[$sram_a getBBox] yMax], [[$sram_b getBBox] yMax])}]
      set first [expr {[$core yMin] + (($top - [$core yMin] + $row_height - 1) / $row_height \
        + $slice_column_gap) * $row_height}]
      set order [lsearch $columns $bus]
      set x [expr {round($middle + ($order - ([llength $columns] - 1) / 2.0) * $pitch)}]
      set y [expr {$first + [slice_bit_rank $bits $bus $lane $registers] * $row_height}]
    } else {
      set pin [expr {$bus eq "rd_word_q" ? "rd_out" : "wd_in"}]
      set heights [slice_pin_heights $sram_a $pin]
      set bit [lindex $bits end]
      if {![dict exists $heights $bit]} {
        error "[$inst getName] has no $pin\[$bit\] on [$sram_a getName]"
      }
      set y [dict get $heights $bit]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      set x [dict get {rd_word_q 0 wr_word_q -1 ing_word_q 1} $bus]
      set x [expr {$middle + $x * $pitch}]
    }
    dict set slots [$inst getName] [list $x $y $bus $lane $bits]
  }
  return $slots
}

# Position of a bit within its bus, counting from the lowest bit found
proc slice_bit_rank {bits bus lane registers} {
  global slice_rank
  set key "$bus $lane"
  if {![info exists slice_rank($key)]} {
    set all {}
    foreach register $registers {
      if {[lindex $register 1] eq $bus && [lindex $register 2] == $lane} {
        lappend all [lindex $register 3]
      }
    }
    set slice_rank($key) [lsort -command slice_compare_bits $all]
  }
  return [lsearch -exact $slice_rank($key) $bits]
}

proc slice_compare_bits {left right} {
  foreach l $left r $right {
    if {$l != $r} {
      return [expr {$l < $r ? -1 : 1}]
    }
  }
  return 0
}
