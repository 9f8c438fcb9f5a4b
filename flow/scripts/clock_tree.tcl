# Clock tree procedures for the tree hooks and the clock check

# SRAM clock lead over the channel registers, in ps
set ::sram_clock_lead 60.0

# Farthest tree buffer that may feed a pair's SRAM clock buffer, in um
set ::sram_clock_reach 120.0

# Most loads below a tree net that may feed a pair's SRAM clock buffer
# A pair's buffer and its wire on an upper level of the H-tree delayed half of the registers by
# 9 ps and took the skew from 121 to 152 ps at the tree (trial t3).
set ::sram_clock_tap_loads 1000

# SRAM clock buffers to choose from, and the delay buffer put ahead of one that is early
# Run r07's BUFx4 drove the pair's 52 fF so slowly that no tap within reach hit the target.
set ::sram_clock_masters {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ::sram_clock_delay_master BUFx2_ASAP7_75t_SL

# Latest arrival of a rising edge of the clock at a pin, over the loaded corners, in ps
proc clock_late_arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "NULL" || $vertex eq ""} {
    return ""
  }
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Arrivals need a timing update after the netlist changes
proc clock_update {} {
  sta::worst_slack_cmd max
}

proc clock_pin_arrival {name clock} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  return [clock_late_arrival $pin $clock]
}

proc clock_mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc clock_iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Plain buffers below a net, without crossing a gate or an inverter: list of {inst pin net}
proc clock_tree_buffers {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        lappend found [list $inst "[$inst getName]/[[$output getMTerm] getName]" $next]
        lappend queue $next
      }
    }
  }
  return $found
}

# Loads below a tree net through plain buffers, with a gate or a register counting as one
proc clock_net_loads {net memo_name} {
  upvar $memo_name memo
  set name [$net getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [clock_net_loads [$output getNet] memo]
      }
    }
  }
  set memo($name) $count
  return $count
}

# Mean late arrival at each lane's channel registers: dict pair -> ps
proc clock_channel_means {block clock} {
  clock_update
  set arrivals [dict create]
  foreach register [slice_registers $block] {
    lassign $register inst bus lane
    if {$bus ni {rd_word_q wr_word_q}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
        set time [clock_pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]" $clock]
        if {$time ne ""} {
          dict lappend arrivals $lane $time
        }
        break
      }
    }
  }
  set means [dict create]
  dict for {lane times} $arrivals {
    dict set means $lane [clock_mean $times]
  }
  return $means
}

# Detach the SRAM clock pins before tree synthesis: list of {inst net}
proc clock_detach_srams {block} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock_detach_srams: [$inst getName]/clk has no net"
    }
    lappend detached [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# Spare flops off the clock net before tree synthesis
# A spare flop is a lone sink, so the builder gives it a leaf buffer and a dummy load of its own
# in empty corners. It joins the nearest ungated leaf after the tree instead.
proc clock_detach_spares {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      incr count
    }
  }
  return $count
}

# Leaf buffer that no clock gate feeds
proc clock_ungated_leaf {inst} {
  set net [[lindex [clock_inputs $inst] 0] getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[lindex [clock_inputs $driver] 0] getNet]
  }
  return 0
}

proc clock_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Each detached spare flop on the leaf of the ungated tree whose nearest register is nearest
# Leaves that feed only clock gates run some 140 ps ahead of the registers (trial t39), so only
# the registers' leaves count, and the distance is to a register, where the wire would join.
# Spares within clock_spare_reach join the leaf itself. The others share BUFx4f buffers of each
# leaf, placed at the leaf buffer and fed from the same net, so that they switch with the leaf's
# registers and the leaf carries no long wire. Trial t41 hung spares up to 25 um away on the
# leaves and far ones through buffers beside them: one leaf then carried 20 fF against 6 fF and
# slewed 60 ps at SS.
# A buffer serves at most clock_spare_fanout spares within clock_spare_span um (Manhattan) of the
# first one it took; a leaf's other far spares get further buffers beside it. In run r15 one
# buffer fed all eleven far spares of its leaf, spread over 44 by 55 um, and its furthest flop's
# clock slewed 69 ps at TT on sign-off's extraction, over the 60 ps limit (five pins over).
set ::clock_spare_reach 8.0
set ::clock_spare_master BUFx4f_ASAP7_75t_SL
set ::clock_spare_fanout 4
set ::clock_spare_span 15.0

proc clock_attach_spares {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![clock_ungated_leaf $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set sink_inst [$sink getInst]
        if {[string match SDFH* [[$sink_inst getMaster] getName]]} {
          lassign [$sink_inst getLocation] x y
          lappend leaves [list $x $y [$iterm getNet] $inst]
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "clock_attach_spares: no ungated leaf buffer"
  }
  set count 0
  set farthest 0.0
  set buffers 0
  set shared [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf lx ly net driver
      set distance [expr {(abs($lx - $x) + abs($ly - $y)) / $dbu}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $driver]
      }
    }
    lassign $best distance net driver
    incr count
    if {$distance <= $::clock_spare_reach} {
      $iterm connect $net
      set farthest [expr {max($farthest, $distance)}]
      continue
    }
    # A buffer of this leaf with room and its first spare near, else a new one
    set output ""
    if {[dict exists $shared [$net getName]]} {
      foreach entry [dict get $shared [$net getName]] {
        lassign $entry candidate sx sy
        if {[llength [$candidate getITerms]] - 1 < $::clock_spare_fanout
            && (abs($sx - $x) + abs($sy - $y)) / $dbu <= $::clock_spare_span} {
          set output $candidate
          break
        }
      }
    }
    if {$output eq ""} {
      set index $buffers
      incr buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_spare_master] "clock_spare_buffer_$index"]
      lassign [$driver getLocation] dx dy
      $buffer setLocation $dx [expr {$dy + [[$driver getMaster] getHeight]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clock_spare_$index"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [[lindex [clock_inputs $driver] 0] getNet]
      [$buffer findITerm Y] connect $output
      dict lappend shared [$net getName] [list $output $x $y]
    }
    $iterm connect $output
  }
  return [list $count $buffers $farthest]
}

# Detached SRAM clock pins of a database saved between the hooks: list of {inst net}
proc clock_detached_srams {block} {
  set detached {}
  set root [[$block findBTerm clk] getNet]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
      lappend detached [list [$inst getName] [$root getName]]
    }
  }
  return $detached
}

# Tree buffers near a point that can feed a pair's SRAM clock buffer: list of {cost net arrival}
proc clock_tap_choices {candidates x y wanted} {
  set choices {}
  foreach candidate $candidates {
    lassign $candidate arrival cx cy net
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $::sram_clock_reach} {
      continue
    }
    lappend choices [list [expr {abs($arrival - $wanted) + 0.05 * $distance}] $net $arrival]
  }
  return [lsort -real -index 0 $choices]
}

# One buffer a pair, in the channel between the two clock pins, fed from the tree net and of
# the strength that put the SRAM clocks the lead ahead of the lane's channel registers. Each
# buffer's delay is measured for every strength, the tap and strength are chosen from those
# delays, and then corrected from the measured arrival until it lands within 8 ps.
proc clock_sram_arrival {pins clock} {
  return [clock_mean [lmap pin $pins {clock_pin_arrival $pin $clock}]]
}

proc clock_sram_choice {candidates x y wanted_by_master} {
  set best ""
  dict for {master delay} $wanted_by_master {
    foreach choice [clock_tap_choices $candidates $x $y $delay] {
      lassign $choice cost net arrival
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $master]
      }
    }
  }
  return $best
}

# Tap net and strength of a pair's SRAM buffer, through its delay buffer if it has one
proc clock_sram_set {block buffer delay net name} {
  if {[[$buffer getMaster] getName] ne $name} {
    $buffer swapMaster [[ord::get_db] findMaster $name]
  }
  set input [expr {$delay ne "" ? [$delay findITerm A] : [$buffer findITerm A]}]
  if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne [$net getName]} {
    $input disconnect
    $input connect $net
  }
}

proc clock_attach_srams {block detached clock} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set root [$block findNet [lindex $detached 0 1]]
  if {$root eq "NULL"} {
    error "clock_attach_srams: no net [lindex $detached 0 1]"
  }
  set means [clock_channel_means $block $clock]

  # Tree taps with their arrival and place, below the upper levels
  set candidates {}
  foreach candidate [clock_tree_buffers $root] {
    lassign $candidate driver pin net
    if {[clock_net_loads $net loads] > $::sram_clock_tap_loads} {
      continue
    }
    set arrival [clock_pin_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getLocation] cx cy
    lappend candidates [list $arrival [expr {$cx / $dbu}] [expr {$cy / $dbu}] $net]
  }

  # A buffer a pair on the nearest tap
  set buffers [dict create]
  dict for {pair halves} [slice_srams $block] {
    if {![dict exists $means $pair]} {
      error "clock_attach_srams: no channel registers for pair $pair"
    }
    set pins {}
    set xs {}
    set ys {}
    foreach half {a b} {
      set iterm [[dict get $halves $half] findITerm clk]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      lassign [clock_iterm_centre $iterm] px py
      lappend xs [expr {$px / $dbu}]
      lappend ys [expr {$py / $dbu}]
      lappend pins "[[dict get $halves $half] getName]/clk"
      set iterms([lindex $pins end]) $iterm
    }
    set x [clock_mean $xs]
    set y [clock_mean $ys]
    set choices [clock_tap_choices $candidates $x $y [expr {[dict get $means $pair] - $::sram_clock_lead}]]
    if {[llength $choices] == 0} {
      error "clock_attach_srams: no tree buffer within $::sram_clock_reach um of pair $pair"
    }
    lassign [lindex $choices 0] cost net arrival
    set master [[ord::get_db] findMaster [lindex $::sram_clock_masters 0]]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$pair]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block sram_clock_$pair]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      $iterms($pin) connect $output
    }
    dict set buffers $pair [list $buffer $x $y $pins]
  }

  # Delay from the tap to the SRAM pins, each strength
  set delays [dict create]
  foreach name $::sram_clock_masters {
    set master [[ord::get_db] findMaster $name]
    dict for {pair entry} $buffers {
      [lindex $entry 0] swapMaster $master
    }
    estimate_parasitics -placement
    clock_update
    dict for {pair entry} $buffers {
      lassign $entry buffer x y pins
      set input [clock_pin_arrival "[$buffer getName]/A" $clock]
      dict set delays $pair $name [expr {[clock_sram_arrival $pins $clock] - $input}]
    }
  }

  # Tap and strength, corrected from the measured arrival
  # A correction shifts every strength's delay alike, since it comes from the wire to the tap.
  # Taps lie about 40 ps apart, so the passes can swing about the target, and the closest
  # setting seen is kept.
  set delayed [dict create]
  set taps [dict create]
  set best [dict create]
  foreach pass {1 2 3 4 5 6} {
    dict for {pair entry} $buffers {
      lassign $entry buffer x y pins
      set target [expr {[dict get $means $pair] - $::sram_clock_lead}]
      set wanted [dict create]
      dict for {name delay} [dict get $delays $pair] {
        dict set wanted $name [expr {$target - $delay}]
      }
      lassign [clock_sram_choice $candidates $x $y $wanted] cost net arrival name
      dict set taps $pair $arrival
      clock_sram_set $block $buffer [expr {[dict exists $delayed $pair] ? [dict get $delayed $pair] : ""}] $net $name
    }
    estimate_parasitics -placement
    set means [clock_channel_means $block $clock]
    set settled 1
    dict for {pair entry} $buffers {
      lassign $entry buffer x y pins
      set target [expr {[dict get $means $pair] - $::sram_clock_lead}]
      set measured [clock_sram_arrival $pins $clock]
      set error [expr {$measured - $target}]
      set name [[$buffer getMaster] getName]
      set input [expr {[dict exists $delayed $pair] ? [[dict get $delayed $pair] findITerm A] : [$buffer findITerm A]}]
      puts [format "clock_attach_srams: pass %d pair %s %s, target %.1f ps, measured %.1f ps" \
        $pass $pair $name $target $measured]
      if {![dict exists $best $pair] || abs($error) < abs([lindex [dict get $best $pair] 0])} {
        dict set best $pair [list $error [[$input getNet] getName] $name]
      }
      if {abs($error) <= 8.0} {
        continue
      }
      set settled 0

      # Early with the latest tap in reach: a delay buffer ahead of the SRAM buffer
      if {$error < -8.0 && ![dict exists $delayed $pair]} {
        set latest [lindex [lsort -real -index 2 [clock_tap_choices $candidates $x $y 0.0]] end 2]
        if {$latest ne "" && [dict get $taps $pair] >= $latest - 1.0} {
          set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_delay_master] sram_clock_delay_$pair]
          $delay setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
          $delay setPlacementStatus PLACED
          set between [odb::dbNet_create $block sram_clock_delayed_$pair]
          $between setSigType CLOCK
          set input [$buffer findITerm A]
          set tapnet [$input getNet]
          $input disconnect
          [$delay findITerm A] connect $tapnet
          [$delay findITerm Y] connect $between
          $input connect $between
          dict set delayed $pair $delay
          dict unset best $pair
        }
      }
      dict for {other delay} [dict get $delays $pair] {
        dict set delays $pair $other [expr {$delay + $error}]
      }
    }
    if {$settled} {
      break
    }
  }

  # Closest setting seen, then one more choice for a pair that the others' settings moved
  dict for {pair entry} $buffers {
    if {[dict exists $best $pair]} {
      lassign [dict get $best $pair] error net name
      set delay [expr {[dict exists $delayed $pair] ? [dict get $delayed $pair] : ""}]
      clock_sram_set $block [lindex $entry 0] $delay [$block findNet $net] $name
    }
  }
  estimate_parasitics -placement
  set means [clock_channel_means $block $clock]
  set retried [dict create]
  dict for {pair entry} $buffers {
    lassign $entry buffer x y pins
    set target [expr {[dict get $means $pair] - $::sram_clock_lead}]
    set error [expr {[clock_sram_arrival $pins $clock] - $target}]
    if {abs($error) <= 12.0} {
      continue
    }
    set delay [expr {[dict exists $delayed $pair] ? [dict get $delayed $pair] : ""}]
    set input [expr {$delay ne "" ? [$delay findITerm A] : [$buffer findITerm A]}]
    dict set retried $pair [list $error [[$input getNet] getName] [[$buffer getMaster] getName] $delay]
    set wanted [dict create]
    dict for {name value} [dict get $delays $pair] {
      dict set wanted $name [expr {$target - $value - $error}]
    }
    lassign [clock_sram_choice $candidates $x $y $wanted] cost net arrival name
    clock_sram_set $block $buffer $delay $net $name
  }
  if {[dict size $retried] > 0} {
    estimate_parasitics -placement
    set means [clock_channel_means $block $clock]
    dict for {pair previous} $retried {
      lassign [dict get $buffers $pair] buffer x y pins
      lassign $previous error net name delay
      set target [expr {[dict get $means $pair] - $::sram_clock_lead}]
      set now [expr {[clock_sram_arrival $pins $clock] - $target}]
      puts [format "clock_attach_srams: pair %s chosen again, %.1f ps off the target against %.1f ps" $pair $now $error]
      if {abs($now) > abs($error)} {
        clock_sram_set $block $buffer $delay [$block findNet $net] $name
      }
    }
  }
  global_connect
  estimate_parasitics -placement
}

# SRAM clock lead over the channel registers: list of {sram pair arrival lead}
proc clock_sram_leads {block clock} {
  clock_update
  set means [clock_channel_means $block $clock]
  set leads {}
  dict for {pair halves} [slice_srams $block] {
    foreach half {a b} {
      set name [[dict get $halves $half] getName]
      set time [clock_pin_arrival "$name/clk" $clock]
      if {$time eq "" || ![dict exists $means $pair]} {
        lappend leads [list $name $pair "" ""]
        continue
      }
      lappend leads [list $name $pair $time [expr {[dict get $means $pair] - $time}]]
    }
  }
  return $leads
}

proc clock_report_srams {block clock} {
  foreach entry [clock_sram_leads $block $clock] {
    lassign $entry name pair time lead
    if {$time eq ""} {
      puts "  $name: no clock arrival"
    } else {
      puts [format "  %s: arrival %.1f ps, %.1f ps ahead of lane %s's channel registers" $name $time $lead $pair]
    }
  }
}

# Clock gate cloning
# A gate with hundreds of registers grows a branch four or five levels deep under it, and the
# builder then delays the ungated tree to match (run r05). Each gate is split into copies that
# drive at most `limit` registers of one compact cluster, every copy at its cluster's centre,
# so every gated branch is one or two levels deep, like the ungated leaves.
proc clock_split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [clock_iterm_centre $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  return [concat [clock_split_sinks $low $limit] [clock_split_sinks $high $limit]]
}

proc clock_clone_gates {block limit} {
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    incr gates
    set clusters [clock_split_sinks $sinks $limit]
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach sink $cluster {
          $sink disconnect
          $sink connect $net
        }
        incr copies
      }
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lassign [clock_iterm_centre $sink] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $cluster]
      $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  return [list $gates $copies]
}

# Buffers below the clock gates, sized for their load
# The builder gives a gate copy's small tree (a root and two leaves for about 30 registers) its
# root buffer at every level, BUFx24, and the run gates are open almost all the time, so these
# buffers drew 7.8 mW in run r12. Small buffers load the gate less, so the branch arrives earlier
# than the builder balanced it (17 ps in trial t20, which widened the skew from 77.5 ps to 95.0 ps).
# Each branch therefore gets back its arrival from a slower root: the root master that comes
# closest to the branch's mean arrival before the change. Buffers that drive nothing (dummy loads)
# keep their size, since they only balance the load of their net.
proc clock_gated_branches {block} {
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set buffers {}
    set roots {}
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        lappend roots [$iterm getInst]
      }
    }
    foreach entry [clock_tree_buffers $output] {
      lassign $entry buffer pin net
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
          lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$loads > 0} {
        lappend buffers $buffer
      }
    }
    set roots [lmap root $roots {expr {$root in $buffers ? $root : [continue]}}]
    if {[llength $roots] > 0 && [llength $registers] > 0} {
      lappend branches [list [$inst getName] $buffers $roots $registers]
    }
  }
  return $branches
}

proc clock_branch_means {branches clock} {
  clock_update
  return [lmap branch $branches {
    set times {}
    foreach pin [lindex $branch 3] {
      set time [clock_pin_arrival $pin $clock]
      if {$time ne ""} {
        lappend times $time
      }
    }
    clock_mean $times
  }]
}

proc clock_size_gated {block clock master_name root_names {to_mean 0}} {
  # Branches of this clock only
  set branches {}
  set before {}
  set all [clock_gated_branches $block]
  foreach branch $all mean [clock_branch_means $all $clock] {
    if {$mean ne ""} {
      lappend branches $branch
      lappend before $mean
    }
  }

  # A branch that the builder left ahead of the mean register arrival aims at the mean instead
  if {$to_mean} {
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set time [clock_late_arrival $pin $clock]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set mean [clock_mean $times]
    set before [lmap was $before {expr {max($was, $mean)}}]
  }
  set master [[ord::get_db] findMaster $master_name]
  set resized 0
  foreach branch $branches {
    foreach buffer [lindex $branch 1] {
      if {[[$buffer getMaster] getName] ne $master_name} {
        $buffer swapMaster $master
        incr resized
      }
    }
  }
  estimate_parasitics -placement

  # Root master a branch, tried on every branch at once
  set best [lmap branch $branches {list "" ""}]
  foreach root_name [linsert $root_names 0 $master_name] {
    set root_master [[ord::get_db] findMaster $root_name]
    foreach branch $branches {
      foreach root [lindex $branch 2] {
        $root swapMaster $root_master
      }
    }
    estimate_parasitics -placement
    set index 0
    foreach branch $branches now [clock_branch_means $branches $clock] was $before {
      if {$now eq ""} {
        error "clock_size_gated: no $clock arrival below [lindex $branch 0]"
      }
      set error [expr {abs($now - $was)}]
      lassign [lindex $best $index] best_error best_name
      if {$best_error eq "" || $error < $best_error} {
        lset best $index [list $error $root_name]
      }
      incr index
    }
  }
  set errors {}
  foreach branch $branches choice $best {
    lassign $choice error root_name
    lappend errors $error
    set root_master [[ord::get_db] findMaster $root_name]
    foreach root [lindex $branch 2] {
      $root swapMaster $root_master
    }
  }
  estimate_parasitics -placement
  set after [clock_branch_means $branches $clock]
  set shifts [lmap now $after was $before {expr {$now - $was}}]
  return [list [llength $branches] $resized [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}

# Branch trim after the tree
# The builder balances gated against ungated branches coarsely: on run r07's placement (trial t8)
# 12 registers on one leaf sat at 413.6 ps behind a 37 ps wire, and the 28 registers of one gate
# copy, hung on an upper level, at 308.1 ps, while most registers lay between 320 and 400 ps.
# Such a branch is moved to another tap of the ungated tree: its leaf buffer's input, or its
# clock gate's clock pin.

# Farthest tap for a moved branch, in um, and most loads below that tap
set ::clock_trim_reach 60.0
set ::clock_trim_tap_loads 1000

# Root pin of each branch of the clock's registers: dict root iterm name -> {iterm registers}
# A branch is the registers below one clock gate, or, on the ungated tree, below one leaf buffer.
proc clock_trim_branches {block clock} {
  set root [[$block findBTerm $clock] getNet]
  set branches [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    # Database names escape brackets, so the lookup goes through the timer's pin.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set branch ""
    # Up through plain buffers to a clock gate, or to the leaf buffer on the ungated tree
    set leaf ""
    set steps 0
    while {$net ne "NULL" && $steps < 40} {
      incr steps
      if {[$net getName] eq [$root getName]} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set branch [[$driver getInst] findITerm CLK]
        break
      }
      if {![regexp {^BUFx} [$master getName]]} {
        break
      }
      if {$leaf eq ""} {
        set leaf [[$driver getInst] findITerm A]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$branch eq ""} {
      set branch $leaf
    }
    if {$branch eq "" || [$branch getNet] eq "NULL"} {
      continue
    }
    set key "[[$branch getInst] getName]/[[$branch getMTerm] getName]"
    if {![dict exists $branches $key]} {
      dict set branches $key [list $branch {}]
    }
    set entry [dict get $branches $key]
    dict set branches $key [list [lindex $entry 0] [concat [lindex $entry 1] [list [get_full_name $pin]]]]
  }
  return $branches
}

# Parasitics of the two nets that a move touches, estimated again on their own: on t8's tree
# this gave the same arrivals as estimating the whole block, in 0.2 s against 30 s.
proc clock_trim_estimate {nets} {
  foreach net $nets {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "clock_trim: the timer has no net [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
  }
  clock_update
}

# Branch trim by the clock check's own figures: the latest register arrival against the insertion
# limit and the spread of all arrivals against the skew limit, each less a margin. Each step
# takes the branch that sets the latest or the earliest arrival, tries its six taps whose
# predicted arrival comes nearest the middle of the allowed band (the tap's arrival, the wire to
# it at the present wire's delay per um, and the branch's own delay below its root pin), and keeps
# the try that lowers the excess most. A branch that no tap improves is left on its tap; a moved
# branch may be taken again.
proc clock_trim_excess {early late insertion skew} {
  return [expr {max(0.0, $late - $insertion) + max(0.0, $late - $early - $skew)}]
}

# Spans of every branch and of all registers: {dict key -> {early late}} {early late mean}
proc clock_trim_spans {branches clock} {
  set spans [dict create]
  set all_early ""
  set all_late ""
  set sum 0.0
  set count 0
  dict for {key entry} $branches {
    set times {}
    foreach pin [lindex $entry 1] {
      set time [clock_pin_arrival $pin $clock]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    dict set spans $key [list $early $late]
    set sum [expr {$sum + [tcl::mathop::+ {*}$times]}]
    incr count [llength $times]
    if {$all_early eq "" || $early < $all_early} {
      set all_early $early
    }
    if {$all_late eq "" || $late > $all_late} {
      set all_late $late
    }
  }
  return [list $spans [list $all_early $all_late [expr {$count ? $sum / $count : 0.0}]]]
}

proc clock_trim {block clock insertion skew steps} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set root [[$block findBTerm $clock] getNet]
  clock_update
  set branches [clock_trim_branches $block $clock]

  # Taps of the ungated tree below its upper levels, with their place
  set candidates {}
  foreach candidate [clock_tree_buffers $root] {
    lassign $candidate driver pin net
    if {[string match sram_clock* [$net getName]] || [clock_net_loads $net loads] > $::clock_trim_tap_loads} {
      continue
    }
    lassign [$driver getLocation] cx cy
    lappend candidates [list $pin [expr {$cx / $dbu}] [expr {$cy / $dbu}] $net]
  }

  lassign [clock_trim_spans $branches $clock] spans all
  lassign $all early late mean
  set excess [clock_trim_excess $early $late $insertion $skew]
  puts [format "clock_trim: %d branches, %.1f to %.1f ps, excess %.1f ps" [dict size $branches] $early $late $excess]
  set fixed [dict create]
  set moved 0
  for {set step 0} {$step < $steps && $excess > 0.0} {incr step} {
    # The branch at either end that lies farther from the mean, and is not yet settled
    set pick ""
    set far -1.0
    dict for {key span} $spans {
      if {[dict exists $fixed $key]} {
        continue
      }
      lassign $span b_early b_late
      foreach {end distance} [list late [expr {$b_late - $mean}] early [expr {$mean - $b_early}]] {
        if {($end eq "late" && $b_late < $late - 2.0) || ($end eq "early" && $b_early > $early + 2.0)} {
          continue
        }
        if {$distance > $far} {
          set far $distance
          set pick $key
        }
      }
    }
    if {$pick eq ""} {
      break
    }
    dict set fixed $pick 1
    lassign [dict get $branches $pick] iterm pins
    lassign [dict get $spans $pick] b_early b_late
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set tap_arrival [clock_pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $clock]
    set root_arrival [clock_pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock]
    if {$tap_arrival eq "" || $root_arrival eq ""} {
      continue
    }
    lassign [clock_iterm_centre $iterm] px py
    set x [expr {$px / $dbu}]
    set y [expr {$py / $dbu}]
    lassign [[$driver getInst] getLocation] dx dy
    set present [expr {abs($dx / $dbu - $x) + abs($dy / $dbu - $y)}]
    set middle [expr {($b_early + $b_late) / 2.0}]
    set own_delay [expr {$middle - $root_arrival}]
    set per_um [expr {min(1.0, max(0.1, ($root_arrival - $tap_arrival) / max(5.0, $present)))}]
    set target [expr {$insertion - $skew / 2.0}]
    set own ""
    if {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
      set own [[[$iterm getInst] findITerm Y] getNet]
    }
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate pin cx cy tap
      if {[$tap getName] eq [$net getName] || ($own ne "" && $own ne "NULL" && [$tap getName] eq [$own getName])} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $::clock_trim_reach} {
        continue
      }
      set arrival [clock_pin_arrival $pin $clock]
      if {$arrival eq ""} {
        continue
      }
      set predicted [expr {$arrival + $per_um * $distance + $own_delay}]
      lappend ranked [list [expr {abs($predicted - $target) + 0.05 * $distance}] $tap $predicted]
    }
    set best ""
    foreach item [lrange [lsort -real -index 0 $ranked] 0 5] {
      lassign $item cost tap predicted
      $iterm disconnect
      $iterm connect $tap
      clock_trim_estimate [list $net $tap]
      lassign [clock_trim_spans $branches $clock] try_spans try_all
      lassign $try_all t_early t_late
      set try_excess [clock_trim_excess $t_early $t_late $insertion $skew]
      lassign [dict get $try_spans $pick] n_early n_late
      puts [format "clock_trim:   %s on %s: predicted %.1f, branch %.1f-%.1f, all %.1f-%.1f, excess %.1f ps" \
        $pick [$tap getName] $predicted $n_early $n_late $t_early $t_late $try_excess]
      # A try must lower the excess and must not widen the spread of all arrivals. In trial t14
      # the excess alone took a branch of 12 registers from 414.4 to 294.7 ps, below the band
      # where most registers arrive, since the latest arrival fell more than the spread grew.
      if {$try_excess < $excess - 0.5 && $t_late - $t_early <= $late - $early + 0.5 \
          && ($best eq "" || $try_excess < [lindex $best 0])} {
        set best [list $try_excess $tap]
      }
      $iterm disconnect
      $iterm connect $net
      clock_trim_estimate [list $net $tap]
    }
    if {$best eq ""} {
      puts [format "clock_trim: %s, %d registers at %.1f-%.1f ps, left on its tap" $pick [llength $pins] $b_early $b_late]
      continue
    }
    lassign $best try_excess tap
    $iterm disconnect
    $iterm connect $tap
    clock_trim_estimate [list $net $tap]
    lassign [clock_trim_spans $branches $clock] new_spans new_all
    lassign $new_all new_early new_late new_mean
    set new_excess [clock_trim_excess $new_early $new_late $insertion $skew]
    # In trial t12 one kept move read 4.9 ps worse once made than in its try (1.6 against 6.5 ps of
    # excess); such a move, or one that widens the spread once made, is undone, and the branch
    # stays on its tap.
    if {$new_excess > $excess || $new_late - $new_early > $late - $early + 0.5} {
      puts [format "clock_trim: %s on %s read %.1f ps of excess once made, against %.1f ps in its try; undone" \
        $pick [$tap getName] $new_excess $try_excess]
      $iterm disconnect
      $iterm connect $net
      clock_trim_estimate [list $net $tap]
      continue
    }
    dict unset fixed $pick
    set spans $new_spans
    lassign $new_all early late mean
    set excess $new_excess
    incr moved
    puts [format "clock_trim: %s, %d registers from %.1f-%.1f ps to tap %s: all %.1f to %.1f ps, excess %.1f ps" \
      $pick [llength $pins] $b_early $b_late [$tap getName] $early $late $excess]
  }
  estimate_parasitics -placement
  clock_update
  return [list [dict size $branches] $moved $early $late]
}

# Far registers on the ungated tree
# The builder's sink clustering can hang a register on a leaf buffer far away: in run r11,
# u_prs_gen/select_q[15] sat 116 um from clkbuf_leaf_218_clk_regs, which it shared with two SRAM
# channel registers, and its clock pin slewed 64.8 ps at TT against sign-off's 60 ps. Each
# register on the ungated tree whose leaf driver lies more than limit um away (Manhattan) moves
# to the leaf net of the ungated tree whose driver is within half that distance and whose output
# arrival comes nearest the present driver's. Only nets of the ungated tree, which carry the
# plain clock through buffers alone, are taken, so no register changes its clock gate.
set ::clock_far_leaf_loads 40
# The new leaf's driver must switch within this many ps of the present one. Without this bound, in
# trial t14, u_ingest/port_last (a port register) went to a trunk net 112 ps earlier.
set ::clock_far_arrival_window 25.0

# A far register with no such leaf gets a buffer of its own beside it, so that the long wire ends
# at a buffer input rather than at its clock pin. In run r13 u_ingest/port_last hung 123 um from a
# BUFx24 of the tree's fifth level and its clock pin slewed 70.3 ps at TT against sign-off's 60 ps.
set ::clock_far_buffer_master BUFx4f_ASAP7_75t_SL

proc clock_rehang_far {block clock limit} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set root [[$block findBTerm $clock] getNet]
  clock_update
  # Leaf nets of the ungated tree: their driver's place and output pin
  set ungated [dict create]
  set leaves {}
  foreach candidate [clock_tree_buffers $root] {
    lassign $candidate driver pin net
    dict set ungated [$net getName] 1
    if {[string match sram_clock* [$net getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0 || [llength [$net getITerms]] > $::clock_far_leaf_loads} {
      continue
    }
    lassign [$driver getLocation] x y
    lappend leaves [list $net $pin [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set moved 0
  set buffered 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^S?DF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $ungated [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] rx ry
    set rx [expr {$rx / $dbu}]
    set ry [expr {$ry / $dbu}]
    lassign [[$driver getInst] getLocation] dx dy
    set present [expr {abs($dx / $dbu - $rx) + abs($dy / $dbu - $ry)}]
    if {$present <= $limit} {
      continue
    }
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set reference [clock_pin_arrival $driver_pin $clock]
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_pin lx ly
      if {[$leaf_net getName] eq [$net getName]} {
        continue
      }
      set distance [expr {abs($lx - $rx) + abs($ly - $ry)}]
      if {$distance > $limit / 2.0} {
        continue
      }
      set arrival [clock_pin_arrival $leaf_pin $clock]
      if {$arrival eq "" || $reference eq ""} {
        continue
      }
      set cost [expr {abs($arrival - $reference)}]
      if {$cost > $::clock_far_arrival_window} {
        continue
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $leaf_net $distance $arrival]
      }
    }
    set before [clock_late_arrival $pin $clock]
    if {$best eq ""} {
      set name "clock_far_buffer_$buffered"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_far_buffer_master] $name]
      $buffer setLocation [expr {round($rx * $dbu)}] [expr {round($ry * $dbu)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clock_far_$buffered"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm Y] connect $output
      clock_trim_estimate [list $net $output]
      incr buffered
      puts [format "clock_rehang_far: %s %.1f um from its driver, no leaf within %.1f um and %.1f ps; %s beside it, register at %.1f ps against %.1f ps" \
        [get_full_name $pin] $present [expr {$limit / 2.0}] $::clock_far_arrival_window $name [clock_late_arrival $pin $clock] $before]
      continue
    }
    lassign $best cost leaf_net distance arrival
    $iterm disconnect
    $iterm connect $leaf_net
    clock_trim_estimate [list $net $leaf_net]
    incr moved
    puts [format "clock_rehang_far: %s from %s (%.1f um, register at %.1f ps) to %s (%.1f um, driver at %.1f ps against %.1f), register at %.1f ps" \
      [get_full_name $pin] [$net getName] $present $before [$leaf_net getName] $distance $arrival $reference [clock_late_arrival $pin $clock]]
  }
  return [list $moved $buffered]
}

# Long nets of the ungated tree, split. The builder's fifth level can reach far: in run r13's
# tree clknet_5_2__leaf_clk_regs ran from its BUFx24 at (62, 40) to u_ingest/port_last at (6, 107),
# clkbuf_leaf_40 at (56, 100) and clkbuf_leaf_23 at (3, 53), and its sinks slewed up to 134 ps at
# SS on placement estimates. After global routing the same net read 94 ps at FF in r13 and 192 ps
# in trial t31, whose clkbuf_leaf_40 then switched 40 ps later and moved the port registers'
# reference, which cost the ingest 55 ps of setup against r13 at that stage. Each net of the
# ungated tree whose worst sink slews over clock_split_slew at the loaded corners gives its sinks
# farther than clock_split_reach um (Manhattan) from the driver to new buffers: the farthest such
# sink and the others within clock_split_reach of it go to one buffer, and so on.
# The net's driver then carries one short wire to each new buffer instead of every far wire.
# The new buffer takes its input from the net that feeds the driver, one level up, so that its
# sinks pass as many buffers as their neighbours. Fed from the long net itself, as in run r15,
# the buffer added a level: on sign-off's extraction the 24 leaves' registers behind the two split
# buffers arrived at 360 to 397 ps at SS against a mean of 337 ps, and held the block's latest
# arrival and 93.5 ps of the 98.7 ps skew.
set ::clock_split_slew 100.0
set ::clock_split_reach 60.0
set ::clock_split_master BUFx12f_ASAP7_75t_SL

proc clock_split_far {block clock} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set root [[$block findBTerm $clock] getNet]
  clock_update
  set nets {}
  foreach candidate [clock_tree_buffers $root] {
    lassign $candidate driver pin net
    if {[string match sram_clock* [$net getName]]} {
      continue
    }
    lappend nets [list $driver $net]
  }
  set master [[ord::get_db] findMaster $::clock_split_master]
  set count 0
  set split 0
  foreach entry $nets {
    lassign $entry driver net
    set worst 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [expr {[get_property [get_pins $name] slew_max_rise] * 1.0}]
      set worst [expr {max($worst, $slew)}]
      lassign [clock_iterm_centre $iterm] x y
      lappend sinks [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}] $name]
    }
    if {$worst <= $::clock_split_slew} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set dx [expr {$dx / $dbu}]
    set dy [expr {$dy / $dbu}]
    set far {}
    foreach sink $sinks {
      lassign $sink iterm x y name
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $::clock_split_reach} {
        lappend far [concat $sink $distance]
      }
    }
    if {[llength $far] == 0} {
      puts [format "clock_split_far: %s slews %.1f ps with no sink beyond %.1f um; left" [$net getName] $worst $::clock_split_reach]
      continue
    }
    set far [lsort -real -decreasing -index 4 $far]
    incr split
    set touched [list $net]
    set feed $net
    set driver_input [$driver findITerm A]
    if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL"} {
      set feed [$driver_input getNet]
      lappend touched $feed
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= $::clock_split_reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      # The buffer goes to the point of the group's bounding box nearest the driver, where the
      # group's wires branch off anyway. At the group's centre (trial t33) the wire ran from the
      # driver past clkbuf_leaf_40 to the centre and back, 134 um against 67 um, and the ingest
      # registers below clkbuf_leaf_40 and clkbuf_leaf_23 arrived up to 48.7 ps after the mean at SS,
      # against sign-off's 50 ps.
      set xs {}
      set ys {}
      foreach sink $group {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
      }
      set cx [expr {min(max($dx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
      set cy [expr {min(max($dy, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
      set name "clock_split_buffer_$count"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clock_split_$count"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      set names {}
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
        lappend names [lindex $sink 3]
      }
      lappend touched $output
      incr count
      puts [format "clock_split_far: %s (worst sink slew %.1f ps) gives %d sinks to %s at (%.1f, %.1f), fed from %s: %s" \
        [$net getName] $worst [llength $group] $name $cx $cy [$feed getName] [join $names " "]]
    }
    clock_trim_estimate $touched
  }
  return [list $split $count]
}
