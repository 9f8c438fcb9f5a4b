# Clock tree procedures for the tree hooks and the clock check

# SRAM clock lead over the registers that launch into wd_in, in ps: the target and window at the
# slow corner, and the floor at the fast one, where the pair's hold binds
set ::sram_clock_lead 60.0
set ::sram_clock_window {40.0 80.0}
set ::sram_clock_fast_lead 25.0
set ::sram_clock_slow_corner WC
set ::sram_clock_fast_corner BC

# Farthest tree buffer that may feed a pair's SRAM clock buffer, in um
# A wider reach lets a pair hang on a net in its neighbour's channel.
set ::sram_clock_reach 40.0

# Most loads below a tree net that may feed a pair's SRAM clock buffer
# A pair's buffer and its wire on an upper level of the H-tree would delay half of the registers
# by some 9 ps.
set ::sram_clock_tap_loads 1000

# SRAM clock buffers to choose from, and the delay buffer put ahead of one that is early
# A BUFx4 drives the pair's 52 fF too slowly for any tap within reach to hit the target.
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

# Mean arrival at each corner over the registers that launch into a pair's wd_in, the lane's
# wr_word_q and the pair's ing_word_q: dict pair -> corner -> ps
# The read registers stay out, since they can arrive 19 ps after the write registers at SS.
proc clock_channel_means {block clock} {
  clock_update
  set arrivals [dict create]
  foreach register [slice_registers $block] {
    lassign $register inst bus pair
    if {$bus ni {wr_word_q ing_word_q}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
        set times [clock_pin_corner_arrivals "[$inst getName]/[[$iterm getMTerm] getName]" $clock]
        if {[dict size $times] > 0} {
          dict lappend arrivals $pair $times
        }
        break
      }
    }
  }
  set means [dict create]
  dict for {pair list} $arrivals {
    dict set means $pair [clock_corner_means $list]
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

# Each detached spare flop on the ungated leaf with the nearest register clock pin
# Leaves that feed only clock gates run some 140 ps ahead of the registers, so only the
# registers' leaves count, and the distance is to a register's clock pin, where the wire would
# join. Spares within clock_spare_reach join the leaf itself. The others share BUFx4f buffers fed
# from the leaf's input net, so that they switch with the leaf's registers and the leaf carries no
# long wire (runs/r15_spare_trials.rst).
# A buffer serves at most clock_spare_fanout spares and sits at the corner of their bounding box
# nearest the leaf driver, with no spare more than clock_spare_span um (Manhattan) from it. A
# buffer beside its leaf buffer, or one for all far spares of a leaf, drives wires long enough to
# set the latest arrival or break sign-off's 60 ps clock slew at TT.
set ::clock_spare_reach 8.0
set ::clock_spare_master BUFx4f_ASAP7_75t_SL
set ::clock_spare_fanout 4
set ::clock_spare_span 15.0

# Point of a box {x0 y0 x1 y1} nearest a point
proc clock_box_nearest {box x y} {
  lassign $box x0 y0 x1 y1
  return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

proc clock_points_box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Farthest Manhattan distance from a point to a list of points
proc clock_points_reach {x y points} {
  set reach 0.0
  foreach point $points {
    lassign $point px py
    set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
  }
  return $reach
}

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
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
          lassign [clock_iterm_centre $sink] x y
          lappend leaves [list [expr {$x / $dbu}] [expr {$y / $dbu}] [$iterm getNet] $inst]
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "clock_attach_spares: no ungated leaf buffer"
  }

  # Nearest leaf of each spare
  set count 0
  set farthest 0.0
  set far [dict create]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [clock_iterm_centre $iterm] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf lx ly net driver
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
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
    dict lappend far [$net getName] [list $x $y $iterm]
    dict set drivers [$net getName] $driver
  }

  # Buffers for the far spares of each leaf, the spare farthest from the leaf driver first
  set buffers 0
  set longest 0.0
  dict for {name spares} $far {
    set driver [dict get $drivers $name]
    lassign [clock_iterm_centre [lindex [clock_inputs $driver] 0]] dx dy
    set dx [expr {$dx / $dbu}]
    set dy [expr {$dy / $dbu}]
    set spares [lsort -real -decreasing -index 0 [lmap spare $spares {
      list [expr {abs([lindex $spare 0] - $dx) + abs([lindex $spare 1] - $dy)}] {*}$spare
    }]]
    while {[llength $spares] > 0} {
      set group [list [lrange [lindex $spares 0] 1 end]]
      set rest {}
      foreach spare [lrange $spares 1 end] {
        set trial [concat $group [list [lrange $spare 1 end]]]
        lassign [clock_box_nearest [clock_points_box $trial] $dx $dy] bx by
        if {[llength $trial] <= $::clock_spare_fanout && [clock_points_reach $bx $by $trial] <= $::clock_spare_span} {
          set group $trial
        } else {
          lappend rest $spare
        }
      }
      set spares $rest
      lassign [clock_box_nearest [clock_points_box $group] $dx $dy] bx by
      set longest [expr {max($longest, [clock_points_reach $bx $by $group])}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_spare_master] "clock_spare_buffer_$buffers"]
      $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clock_spare_$buffers"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [[lindex [clock_inputs $driver] 0] getNet]
      [$buffer findITerm Y] connect $output
      foreach spare $group {
        [lindex $spare 2] connect $output
      }
      incr buffers
    }
  }
  return [list $count $buffers $farthest $longest]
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

# Latest rising arrival of the clock at a pin at each loaded corner: dict corner -> ps
# The tree hooks time WC and BC in one session, and the pair's hold binds at BC while the lead's
# window binds at WC, so neither corner can stand for the other.
proc clock_corner_arrivals {pin clock} {
  set latest [dict create]
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "NULL" || $vertex eq ""} {
    return $latest
  }
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner name] || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
      dict set latest $corner $time
    }
  }
  $paths finish
  return $latest
}

proc clock_pin_corner_arrivals {name clock} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [dict create]
  }
  return [clock_corner_arrivals $pin $clock]
}

# Mean of each corner over a list of corner dicts
proc clock_corner_means {arrivals} {
  set times [dict create]
  foreach entry $arrivals {
    dict for {corner time} $entry {
      dict lappend times $corner $time
    }
  }
  set means [dict create]
  dict for {corner values} $times {
    dict set means $corner [clock_mean $values]
  }
  return $means
}

# Buffers and gates from a net's driver up to the clock port, nearest first
proc clock_driver_chain {net} {
  set chain {}
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Deepest tree buffer that every register launching into a pair's wd_in passes: dict pair -> name
# A tap below it shares the launch clock's path down to that buffer, so reconvergence pessimism
# gives that much back (15 to 17 ps at FF, against 6 ps for a tap on the gate tree's other half).
proc clock_sram_anchors {block} {
  set chains [dict create]
  foreach register [slice_registers $block] {
    lassign $register inst bus pair
    if {$bus ni {wr_word_q ing_word_q}} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend chains $pair [clock_driver_chain [$iterm getNet]]
  }
  set anchors [dict create]
  dict for {pair list} $chains {
    set first [lindex $list 0]
    foreach name $first {
      set shared 1
      foreach chain [lrange $list 1 end] {
        if {$name ni $chain} {
          set shared 0
          break
        }
      }
      if {$shared && [regexp {^BUFx} [[[$block findInst $name] getMaster] getName]]} {
        dict set anchors $pair $name
        break
      }
    }
  }
  return $anchors
}

# Tree nets within reach of a point that can feed a pair's SRAM clock buffer: list of {distance net arrivals}
proc clock_tap_choices {candidates x y anchor} {
  set choices {}
  foreach candidate $candidates {
    lassign $candidate arrivals cx cy net chain
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $::sram_clock_reach || ($anchor ne "" && $anchor ni $chain)} {
      continue
    }
    lappend choices [list $distance $net $arrivals]
  }
  return [lsort -real -index 0 $choices]
}

# Mean SRAM clock arrival of a pair at each corner
proc clock_sram_arrival {pins clock} {
  return [clock_corner_means [lmap pin $pins {clock_pin_corner_arrivals $pin $clock}]]
}

# Lead of the launch registers' mean over the SRAM clocks, each corner
proc clock_sram_lead_of {means arrivals} {
  set leads [dict create]
  dict for {corner time} $arrivals {
    if {[dict exists $means $corner]} {
      dict set leads $corner [expr {[dict get $means $corner] - $time}]
    }
  }
  return $leads
}

# How far a pair's leads miss: the distance from the target at the slow corner, with four times
# any shortfall against the fast floor or against the window, each kept a few ps inside
proc clock_sram_miss {leads} {
  foreach corner [list $::sram_clock_slow_corner $::sram_clock_fast_corner] {
    if {![dict exists $leads $corner]} {
      error "clock_attach_srams: no SRAM clock lead at corner $corner"
    }
  }
  set slow [dict get $leads $::sram_clock_slow_corner]
  set fast [dict get $leads $::sram_clock_fast_corner]
  lassign $::sram_clock_window low high
  set short [expr {max(0.0, $low + 5.0 - $slow) + max(0.0, $slow - $high + 5.0) \
    + max(0.0, $::sram_clock_fast_lead + 3.0 - $fast)}]
  return [expr {abs($slow - $::sram_clock_lead) + 4.0 * $short}]
}

# Tap and strength whose predicted leads miss least: {cost net master leads arrivals}
# delays: master -> corner -> delay from the tap net to the SRAM clock pins
proc clock_sram_choice {choices means delays} {
  set best ""
  foreach choice $choices {
    lassign $choice distance net arrivals
    dict for {master by_corner} $delays {
      set predicted [dict create]
      dict for {corner delay} $by_corner {
        if {[dict exists $arrivals $corner]} {
          dict set predicted $corner [expr {[dict get $arrivals $corner] + $delay}]
        }
      }
      set leads [clock_sram_lead_of $means $predicted]
      set cost [expr {[clock_sram_miss $leads] + 0.05 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $master $leads $predicted]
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

proc clock_sram_format {leads} {
  set parts {}
  foreach corner [lsort [dict keys $leads]] {
    lappend parts [format "%.1f ps at %s" [dict get $leads $corner] $corner]
  }
  return [join $parts ", "]
}

# One buffer a pair, in the channel between the two clock pins, on a tree net below the pair's
# anchor and within reach. Each strength's delay to the SRAM pins is measured at each corner,
# the tap and strength are chosen from those delays, and the choice is corrected from the
# measured arrivals until the leads settle.
proc clock_attach_srams {block detached clock} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set root [$block findNet [lindex $detached 0 1]]
  if {$root eq "NULL"} {
    error "clock_attach_srams: no net [lindex $detached 0 1]"
  }
  set means [clock_channel_means $block $clock]
  set anchors [clock_sram_anchors $block]

  # Tree taps with their arrivals, place and chain, below the upper levels
  set candidates {}
  foreach candidate [clock_tree_buffers $root] {
    lassign $candidate driver pin net
    if {[clock_net_loads $net loads] > $::sram_clock_tap_loads} {
      continue
    }
    set arrivals [clock_pin_corner_arrivals $pin $clock]
    if {[dict size $arrivals] == 0} {
      continue
    }
    lassign [$driver getLocation] cx cy
    lappend candidates [list $arrivals [expr {$cx / $dbu}] [expr {$cy / $dbu}] $net [clock_driver_chain $net]]
  }

  # A buffer a pair on the nearest tap below its anchor
  set buffers [dict create]
  dict for {pair halves} [slice_srams $block] {
    if {![dict exists $means $pair]} {
      error "clock_attach_srams: no launch registers for pair $pair"
    }
    if {![dict exists $anchors $pair]} {
      error "clock_attach_srams: the launch registers of pair $pair share no tree buffer"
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
    set anchor [dict get $anchors $pair]
    set choices [clock_tap_choices $candidates $x $y $anchor]
    puts [format "clock_attach_srams: pair %s, %d taps below %s within %.0f um" \
      $pair [llength $choices] $anchor $::sram_clock_reach]
    if {[llength $choices] == 0} {
      error "clock_attach_srams: no tree net below $anchor within $::sram_clock_reach um of pair $pair"
    }
    set net [lindex $choices 0 1]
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
    dict set buffers $pair [list $buffer $x $y $pins $choices]
  }

  # Delay from the tap to the SRAM pins, each strength and corner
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
      set input [clock_pin_corner_arrivals "[$buffer getName]/A" $clock]
      dict for {corner time} [clock_sram_arrival $pins $clock] {
        dict set delays $pair $name $corner [expr {$time - [dict get $input $corner]}]
      }
    }
  }

  # Tap and strength, corrected from the measured arrivals
  # A correction shifts every strength's delay alike, since it comes from the wire to the tap.
  # Taps lie tens of ps apart, so the passes can swing about the target, and the setting that
  # missed least is kept.
  set delayed [dict create]
  set best [dict create]
  foreach pass {1 2 3 4 5 6} {
    set predicted [dict create]
    dict for {pair entry} $buffers {
      lassign $entry buffer x y pins choices
      lassign [clock_sram_choice $choices [dict get $means $pair] [dict get $delays $pair]] cost net name leads arrivals
      dict set predicted $pair $arrivals
      clock_sram_set $block $buffer [expr {[dict exists $delayed $pair] ? [dict get $delayed $pair] : ""}] $net $name
    }
    estimate_parasitics -placement
    set means [clock_channel_means $block $clock]
    set settled 1
    dict for {pair entry} $buffers {
      lassign $entry buffer x y pins choices
      set measured [clock_sram_arrival $pins $clock]
      set leads [clock_sram_lead_of [dict get $means $pair] $measured]
      set miss [clock_sram_miss $leads]
      set name [[$buffer getMaster] getName]
      set input [expr {[dict exists $delayed $pair] ? [[dict get $delayed $pair] findITerm A] : [$buffer findITerm A]}]
      puts [format "clock_attach_srams: pass %d pair %s %s on %s, leads %s, miss %.1f ps" \
        $pass $pair $name [[$input getNet] getName] [clock_sram_format $leads] $miss]
      if {![dict exists $best $pair] || $miss < [lindex [dict get $best $pair] 0]} {
        dict set best $pair [list $miss [[$input getNet] getName] $name]
      }
      dict for {corner time} $measured {
        set error [expr {$time - [dict get $predicted $pair $corner]}]
        dict for {other by_corner} [dict get $delays $pair] {
          dict set delays $pair $other $corner [expr {[dict get $by_corner $corner] + $error}]
        }
      }
      if {$miss <= 8.0} {
        continue
      }
      set settled 0

      # Early on the latest tap in reach, with room at the fast corner: a delay buffer ahead
      set slow [dict get $leads $::sram_clock_slow_corner]
      set fast [dict get $leads $::sram_clock_fast_corner]
      if {$slow > $::sram_clock_lead + 8.0 && $fast > $::sram_clock_fast_lead + 8.0 && ![dict exists $delayed $pair]} {
        set tap [[$input getNet] getName]
        set latest [lindex [lsort -real -index 1 [lmap choice $choices {
          list [lindex $choice 1] [dict get [lindex $choice 2] $::sram_clock_slow_corner]
        }]] end 0]
        if {$latest ne "" && [$latest getName] eq $tap} {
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
          puts "clock_attach_srams: pair $pair early on its latest tap, $::sram_clock_delay_master ahead of its buffer"
        }
      }
    }
    if {$settled} {
      break
    }
  }

  # Setting that missed least, then one more choice for a pair that the others' settings moved
  dict for {pair entry} $buffers {
    if {[dict exists $best $pair]} {
      lassign [dict get $best $pair] miss net name
      set delay [expr {[dict exists $delayed $pair] ? [dict get $delayed $pair] : ""}]
      clock_sram_set $block [lindex $entry 0] $delay [$block findNet $net] $name
    }
  }
  estimate_parasitics -placement
  set means [clock_channel_means $block $clock]
  set retried [dict create]
  dict for {pair entry} $buffers {
    lassign $entry buffer x y pins choices
    set leads [clock_sram_lead_of [dict get $means $pair] [clock_sram_arrival $pins $clock]]
    set miss [clock_sram_miss $leads]
    if {$miss <= 12.0} {
      continue
    }
    set delay [expr {[dict exists $delayed $pair] ? [dict get $delayed $pair] : ""}]
    set input [expr {$delay ne "" ? [$delay findITerm A] : [$buffer findITerm A]}]
    dict set retried $pair [list $miss [[$input getNet] getName] [[$buffer getMaster] getName] $delay]
    lassign [clock_sram_choice $choices [dict get $means $pair] [dict get $delays $pair]] cost net name
    clock_sram_set $block $buffer $delay $net $name
  }
  if {[dict size $retried] > 0} {
    estimate_parasitics -placement
    set means [clock_channel_means $block $clock]
    dict for {pair previous} $retried {
      lassign [dict get $buffers $pair] buffer x y pins
      lassign $previous miss net name delay
      set now [clock_sram_miss [clock_sram_lead_of [dict get $means $pair] [clock_sram_arrival $pins $clock]]]
      puts [format "clock_attach_srams: pair %s chosen again, miss %.1f ps against %.1f ps" $pair $now $miss]
      if {$now > $miss} {
        clock_sram_set $block $buffer $delay [$block findNet $net] $name
      }
    }
  }
  global_connect
  estimate_parasitics -placement
}

# SRAM clock lead over the launch registers at each corner: list of {sram pair corner arrival lead}
# A session with one corner loaded gives one entry an SRAM.
proc clock_sram_leads {block clock} {
  clock_update
  set means [clock_channel_means $block $clock]
  set leads {}
  dict for {pair halves} [slice_srams $block] {
    foreach half {a b} {
      set name [[dict get $halves $half] getName]
      set arrivals [clock_pin_corner_arrivals "$name/clk" $clock]
      if {[dict size $arrivals] == 0 || ![dict exists $means $pair]} {
        lappend leads [list $name $pair "" "" ""]
        continue
      }
      dict for {corner time} $arrivals {
        if {![dict exists $means $pair $corner]} {
          lappend leads [list $name $pair $corner "" ""]
          continue
        }
        lappend leads [list $name $pair $corner $time [expr {[dict get $means $pair $corner] - $time}]]
      }
    }
  }
  return $leads
}

proc clock_report_srams {block clock} {
  foreach entry [clock_sram_leads $block $clock] {
    lassign $entry name pair corner time lead
    if {$time eq ""} {
      puts "  $name: no clock arrival at [expr {$corner eq "" ? "any corner" : $corner}]"
    } else {
      puts [format "  %s: arrival %.1f ps at %s, %.1f ps ahead of pair %s's launch registers" $name $time $corner $lead $pair]
    }
  }
}

# Clock gate cloning
# A gate with hundreds of registers grows a branch four or five levels deep under it, and the
# builder then delays the ungated tree to match. Each gate is split into copies that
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
# buffers draw some 7.8 mW. Small buffers load the gate less, so the branch arrives up to 17 ps
# earlier than the builder balanced it. Each branch therefore gets back its arrival from a slower
# root, the root master that comes closest to the branch's mean arrival before the change. Buffers
# that drive nothing (dummy loads) keep their size, since they only balance the load of their net.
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

# Early gated branches on later taps
# A branch that its slowest root still leaves more than clock_gate_early ps ahead of the mean
# register arrival moves its gate copy's clock pin to a later net of the tree. A copy on a leaf
# that skips a level of the tree can read almost 30 ps early at sign-off, far more than a
# delay-cell root makes up. Its siblings' leaf can take it 46 ps past the mean, so a tap is taken
# only within clock_gate_tap_window ps after the present one, and a move that ends past the mean
# is undone (runs/r16_clock_causes.rst).
set ::clock_gate_early 10.0
set ::clock_gate_tap_window 25.0
# Leaf nets only. On a trunk net the copy's wire would delay every register below it.
set ::clock_gate_tap_loads 40

# Branches whose clock gate hangs on a net
proc clock_gates_on {block branches net_name} {
  set found {}
  foreach branch $branches {
    set gate [$block findInst [lindex $branch 0]]
    set net [[$gate findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] eq $net_name} {
      lappend found $branch
    }
  }
  return $found
}

proc clock_retap_gated {block clock branches} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set root [[$block findBTerm $clock] getNet]
  clock_update
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set time [clock_late_arrival $pin $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [clock_mean $times]

  # Leaf nets of the tree, with their place
  set candidates {}
  foreach candidate [clock_tree_buffers $root] {
    lassign $candidate driver pin net
    if {[string match sram_clock* [$net getName]] || [clock_net_loads $net loads] > $::clock_gate_tap_loads} {
      continue
    }
    lassign [$driver getLocation] cx cy
    lappend candidates [list $pin [expr {$cx / $dbu}] [expr {$cy / $dbu}] $net]
  }

  set moved 0
  set taken [dict create]
  set means [clock_branch_means $branches $clock]
  while {1} {
    # Earliest branch not yet tried
    set pick ""
    set gap $::clock_gate_early
    foreach branch $branches now $means {
      set name [lindex $branch 0]
      if {$now eq "" || [dict exists $taken $name]} {
        continue
      }
      if {$mean - $now > $gap} {
        set gap [expr {$mean - $now}]
        set pick [list $branch $now]
      }
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick branch now
    set name [lindex $branch 0]
    dict set taken $name 1
    set gate [$block findInst $name]
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set present [clock_pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $clock]
    lassign [$gate getLocation] gx gy
    set gx [expr {$gx / $dbu}]
    set gy [expr {$gy / $dbu}]

    # Taps up to the window after the present one, nearest the mean first
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate pin cx cy tap
      if {[$tap getName] eq [$net getName]} {
        continue
      }
      set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
      if {$distance > $::clock_trim_reach} {
        continue
      }
      set arrival [clock_pin_arrival $pin $clock]
      if {$arrival eq "" || $arrival <= $present || $arrival > $present + $::clock_gate_tap_window} {
        continue
      }
      set predicted [expr {$now + $arrival - $present}]
      if {$predicted > $mean} {
        continue
      }
      lappend ranked [list [expr {$mean - $predicted + 0.05 * $distance}] $tap $predicted]
    }
    # A try must raise the earliest branch left on the present net, since the copies that stay
    # there switch earlier once this one leaves, and the last one left can become the block's
    # earliest.
    set siblings [clock_gates_on $block $branches [$net getName]]
    set siblings [lsearch -all -inline -not -exact -index 0 $siblings $name]
    set floor [tcl::mathfunc::min $now {*}[clock_branch_means $siblings $clock]]
    set best ""
    foreach item [lrange [lsort -real -index 0 $ranked] 0 3] {
      lassign $item cost tap predicted
      set neighbours [clock_gates_on $block $branches [$tap getName]]
      set was [clock_branch_means $neighbours $clock]
      $iterm disconnect
      $iterm connect $tap
      clock_trim_estimate [list $net $tap]
      set after [lindex [clock_branch_means [list $branch] $clock] 0]
      set left [tcl::mathfunc::min $after {*}[clock_branch_means $siblings $clock]]
      # The gates already on the tap net may slip by 1 ps under the new wire. A stricter test
      # keeps early copies on their leaf.
      set pushed 0
      foreach time [clock_branch_means $neighbours $clock] before $was {
        if {$time > max($mean, $before) + 1.0} {
          set pushed 1
        }
      }
      puts [format "clock_size_gated:   %s on %s: predicted %+.1f ps, estimated %+.1f ps from the mean, earliest on the present net %+.1f ps" \
        $name [$tap getName] [expr {$predicted - $mean}] [expr {$after - $mean}] [expr {$left - $mean}]]
      if {$after <= $mean && !$pushed && $left > $floor + 0.5 && ($best eq "" || $left > [lindex $best 0])} {
        set best [list $left $tap $after]
      }
      $iterm disconnect
      $iterm connect $net
      clock_trim_estimate [list $net $tap]
    }
    if {$best eq ""} {
      puts [format "clock_size_gated: %s at %+.1f ps from the mean (%.1f ps), no later tap within %.0f um and %.0f ps" \
        $name [expr {$now - $mean}] $mean $::clock_trim_reach $::clock_gate_tap_window]
      continue
    }
    lassign $best left tap after
    $iterm disconnect
    $iterm connect $tap
    clock_trim_estimate [list $net $tap]
    incr moved
    puts [format "clock_size_gated: %s from %s to %s, %+.1f to %+.1f ps from the mean (%.1f ps)" \
      $name [$net getName] [$tap getName] [expr {$now - $mean}] [expr {$after - $mean}] $mean]
    set means [clock_branch_means $branches $clock]
  }
  return $moved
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
  set retapped [clock_retap_gated $block $clock $branches]
  estimate_parasitics -placement
  set after [clock_branch_means $branches $clock]
  set shifts [lmap now $after was $before {expr {$now - $was}}]
  return [list [llength $branches] $resized [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] $retapped]
}

# Branch trim after the tree
# The builder balances gated against ungated branches coarsely, so a leaf behind a long wire or a
# gate copy hung on an upper level can land 10 to 15 ps outside the band where most registers
# arrive. Such a branch is moved to another tap of the ungated tree: its leaf buffer's input, or its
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

# Parasitics of the two nets that a move touches, estimated again on their own. This gives the
# same arrivals as estimating the whole block, in 0.2 s against 30 s.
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
      # A try must lower the excess and must not widen the spread of all arrivals. On the excess
      # alone a late branch can land far below the band where most registers arrive, since the
      # latest arrival falls more than the spread grows.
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
    # A move can read several ps worse once made than in its try. Such a move, or one that widens
    # the spread once made, is undone, and the branch stays on its tap.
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
# The builder's sink clustering can hang a register on a leaf buffer over 100 um away, where its
# clock pin slews past sign-off's 60 ps at TT. Each
# register on the ungated tree whose leaf driver lies more than limit um away (Manhattan) moves
# to the leaf net of the ungated tree (one that drives no tree buffer) whose driver is within half
# that distance and whose output
# arrival comes nearest the present driver's. Only nets of the ungated tree, which carry the
# plain clock through buffers alone, are taken, so no register changes its clock gate.
set ::clock_far_leaf_loads 40
# The new leaf's driver must switch within this many ps of the present one, or a port register
# can land on a trunk net some 100 ps earlier.
set ::clock_far_arrival_window 25.0

# A far register with no such leaf gets a buffer of its own beside it, so that the long wire ends
# at a buffer input rather than at its clock pin.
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
    if {[string match sram_clock* [$net getName]] || [string match clock_spare* [$net getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0 || [llength [$net getITerms]] > $::clock_far_leaf_loads || [clock_drives_buffer $net]} {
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

# Port registers toward the mean
# An input port's budget counts from the mean register arrival, so a late port register costs its
# paths that much hold or setup, and the builder can leave them over 30 ps after the mean.
# Each register that captures from one of these ports on the ungated tree and lies more than
# clock_port_window ps from the mean at a loaded corner moves to the ungated leaf within
# clock_port_reach um (Manhattan, to the leaf driver) whose registers arrive nearest the mean at
# both corners, one register at a time with the two nets estimated again. A move that does not
# bring the register nearer the mean once made is undone.
set ::clock_port_window 12.0
set ::clock_port_reach 30.0
set ::clock_port_inputs {grid_tdata[*] grid_tvalid grid_tlast scan_in[*] res_tready}
# Delay cells that may stand between an earlier tap and a leaf of port registers, least delay first
set ::clock_port_delay_masters {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL}
# A tap takes no further leaf once its worst sink slews over this, since every leaf already on
# it would then move later
set ::clock_port_tap_slew 60.0
# Nor once its own sinks switch this many ps later than before the first leaf joined it. Without
# this bound one split net can take 11 leaves and delay the block's latest register by 14 ps.
set ::clock_port_tap_push 5.0

# Worst distance from the mean over the corners
proc clock_port_offset {arrivals means} {
  set worst 0.0
  dict for {corner mean} $means {
    if {![dict exists $arrivals $corner]} {
      return Inf
    }
    set offset [expr {[dict get $arrivals $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Latest arrival over a list of pins at each corner
proc clock_pins_late {pins clock} {
  set late [dict create]
  foreach pin $pins {
    dict for {corner time} [clock_corner_arrivals $pin $clock] {
      if {![dict exists $late $corner] || $time > [dict get $late $corner]} {
        dict set late $corner $time
      }
    }
  }
  return $late
}

# How much later a tap's own sinks switch than before the first leaf joined it, worst corner
proc clock_port_push {tap_net clock baselines_name} {
  upvar $baselines_name baselines
  lassign [dict get $baselines [$tap_net getName]] pins before
  set push 0.0
  dict for {corner time} [clock_pins_late $pins $clock] {
    set push [expr {max($push, $time - [dict get $before $corner])}]
  }
  return $push
}

proc clock_port_registers {block clock} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set root [[$block findBTerm $clock] getNet]
  clock_update

  # Mean register arrival at each corner, SRAMs apart as in the clock check
  set sums [dict create]
  set total 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    dict for {corner time} [clock_corner_arrivals $pin $clock] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
    incr total
  }
  set means [dict map {corner sum} $sums {expr {$sum / $total}}]

  # Ungated leaf nets with their registers and driver place
  set leaves [dict create]
  foreach candidate [clock_tree_buffers $root] {
    lassign $candidate driver pin net
    if {[string match sram_clock* [$net getName]] || [string match clock_spare* [$net getName]]} {
      continue
    }
    set registers {}
    foreach sta_pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {$iterm ne "NULL" && [$iterm isInputSignal] && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $sta_pin
      }
    }
    if {[llength $registers] == 0 || [llength [$net getITerms]] > $::clock_far_leaf_loads || [clock_drives_buffer $net]} {
      continue
    }
    dict set leaves [$net getName] [list $net {*}[clock_inst_point $driver $dbu] $registers]
  }

  # Port registers of the ungated leaves
  set ports {}
  set skipped 0
  set cells [get_fanout -from [get_ports $::clock_port_inputs] -endpoints_only -only_cells -flat]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![regexp {^S?DF} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $leaves [[$iterm getNet] getName]]} {
      incr skipped
      continue
    }
    foreach sta_pin [get_pins -of_objects $cell] {
      if {[sta::sta_to_db_pin $sta_pin] eq $iterm} {
        lappend ports [list $iterm $sta_pin {*}[clock_inst_point $inst $dbu]]
      }
    }
  }
  if {[llength $ports] == 0} {
    error "clock_port_registers: no port register on an ungated leaf"
  }

  # Leaves of late or early port registers first, each leaf buffer to another tap of the
  # ungated tree. Every leaf within reach of the ingest registers can hang on the same late
  # fifth-level net, where a move of one register at a time gains only 1 to 2 ps.
  set taps {}
  foreach candidate [clock_tree_buffers $root] {
    lassign $candidate driver driver_pin net
    if {[string match sram_clock* [$net getName]] || [string match clock_spare* [$net getName]] \
        || [llength [$net getITerms]] > $::clock_far_leaf_loads} {
      continue
    }
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUFx} $name]} {
        incr buffers
      } elseif {[regexp {^S?DF} $name]} {
        incr registers
      }
    }
    # Distribution nets only, so that no leaf hangs below another leaf
    if {$buffers == 0 || $registers > 0} {
      continue
    }
    lappend taps [list $net [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0] \
      {*}[clock_inst_point $driver $dbu]]
  }
  set retapped 0
  set delays 0
  set baselines [dict create]
  dict for {leaf_name leaf} $leaves {
    lassign $leaf leaf_net lx ly registers
    set own [lsearch -all -inline -index 0 [lmap port $ports {list [[lindex $port 0] getNet] {*}$port}] $leaf_net]
    if {[llength $own] == 0} {
      continue
    }
    set pins [lmap entry $own {lindex $entry 2}]
    set present_arrivals [clock_corner_means [lmap pin $pins {clock_corner_arrivals $pin $clock}]]
    set present [clock_port_offset $present_arrivals $means]
    if {abs($present) <= $::clock_port_window} {
      continue
    }
    set buffer [clock_driver_of $leaf_net]
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set feed_arrivals [clock_corner_arrivals [lindex [get_pins -of_objects [get_nets [$feed getName]] -filter "direction == output"] 0] $clock]
    set ranked {}
    foreach tap $taps {
      lassign $tap tap_net tap_pin tx ty
      set distance [expr {abs($tx - $lx) + abs($ty - $ly)}]
      if {$tap_net eq $feed || $tap_net eq $leaf_net || $distance > $::clock_trim_reach} {
        continue
      }
      set shifted [dict map {corner time} [clock_corner_arrivals $tap_pin $clock] {
        expr {[dict get $present_arrivals $corner] + $time - [dict get $feed_arrivals $corner]}
      }]
      set predicted [expr {abs([clock_port_offset $shifted $means]) + 0.05 * $distance}]
      lappend ranked [list $predicted $tap_net $distance]
    }
    set best ""
    set early ""
    foreach item [lrange [lsort -real -index 0 $ranked] 0 3] {
      lassign $item predicted tap_net distance
      if {![dict exists $baselines [$tap_net getName]]} {
        set tap_pins [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == input"]
        dict set baselines [$tap_net getName] [list $tap_pins [clock_pins_late $tap_pins $clock]]
      }
      $input disconnect
      $input connect $tap_net
      clock_trim_estimate [list $feed $tap_net]
      set try [clock_port_offset [clock_corner_means [lmap pin $pins {clock_corner_arrivals $pin $clock}]] $means]
      set tap_slew [lindex [lsort -real -decreasing -index 1 [clock_net_slews $tap_net]] 0 1]
      set push [clock_port_push $tap_net $clock baselines]
      puts [format "clock_port_registers:   %s on %s: predicted %+.1f, %+.1f ps once made, tap slew %.1f ps, tap's sinks %+.1f ps" \
        [$buffer getName] [$tap_net getName] $predicted $try $tap_slew $push]
      set room [expr {$tap_slew <= $::clock_port_tap_slew && $push <= $::clock_port_tap_push}]
      if {abs($try) < abs($present) - 1.0 && $room && ($best eq "" || abs($try) < abs([lindex $best 0]))} {
        set best [list $try $tap_net $distance ""]
      }
      if {$try < -$::clock_port_window && $room \
          && ($early eq "" || $try > [lindex $early 0])} {
        set early [list $try $tap_net $distance]
      }
      $input disconnect
      $input connect $feed
      clock_trim_estimate [list $feed $tap_net]
    }

    # An earlier tap through a delay cell
    # One level of the register tree is some 50 ps at SS, so a leaf one level up overshoots. The
    # delay cell also makes the branch scale with the corner as the gated branches do. Without it
    # the port registers lie 10 to 15 ps later against the mean at FF than at SS.
    if {$early ne "" && ($best eq "" || abs([lindex $best 0]) > $::clock_port_window)} {
      lassign $early - tap_net distance
      set delay_name "clock_port_delay_$delays"
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_port_delay_masters 0]] $delay_name]
      $delay setLocation {*}[$buffer getLocation]
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block "clock_port_delayed_$delays"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $tap_net
      [$delay findITerm Y] connect $delay_net
      $input disconnect
      $input connect $delay_net
      foreach delay_master $::clock_port_delay_masters {
        if {[[$delay getMaster] getName] ne $delay_master} {
          $delay swapMaster [[ord::get_db] findMaster $delay_master]
        }
        clock_trim_estimate [list $feed $tap_net $delay_net]
        set try [clock_port_offset [clock_corner_means [lmap pin $pins {clock_corner_arrivals $pin $clock}]] $means]
        set tap_slew [lindex [lsort -real -decreasing -index 1 [clock_net_slews $tap_net]] 0 1]
        set push [clock_port_push $tap_net $clock baselines]
        puts [format "clock_port_registers:   %s on %s through %s: %+.1f ps once made, tap slew %.1f ps, tap's sinks %+.1f ps" \
          [$buffer getName] [$tap_net getName] $delay_master $try $tap_slew $push]
        if {abs($try) < abs($present) - 1.0 && $tap_slew <= $::clock_port_tap_slew && $push <= $::clock_port_tap_push \
            && ($best eq "" || abs($try) < abs([lindex $best 0]))} {
          set best [list $try $tap_net $distance $delay_master]
        }
      }
      set delay_master [lindex $best 3]
      if {$delay_master ne ""} {
        $delay swapMaster [[ord::get_db] findMaster $delay_master]
        clock_trim_estimate [list $feed $tap_net $delay_net]
        incr delays
        incr retapped
        lappend taps [list $delay_net [lindex [get_pins -of_objects [get_nets [$delay_net getName]] -filter "direction == output"] 0] \
          {*}[clock_inst_point $delay $dbu]]
        puts [format "clock_port_registers: %s with %d port registers from %s to %s through %s %s (%.1f um), %+.1f to %+.1f ps from the mean" \
          [$buffer getName] [llength $pins] [$feed getName] [$tap_net getName] $delay_master $delay_name $distance $present [lindex $best 0]]
        continue
      }
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      clock_trim_estimate [list $feed $tap_net]
    }

    if {$best eq ""} {
      puts [format "clock_port_registers: %s, %d port registers %+.1f ps from the mean, no tap within %.0f um brings them nearer" \
        [$buffer getName] [llength $pins] $present $::clock_trim_reach]
      continue
    }
    lassign $best try tap_net distance
    $input disconnect
    $input connect $tap_net
    clock_trim_estimate [list $feed $tap_net]
    incr retapped
    puts [format "clock_port_registers: %s with %d port registers from %s to %s (%.1f um), %+.1f to %+.1f ps from the mean" \
      [$buffer getName] [llength $pins] [$feed getName] [$tap_net getName] $distance $present $try]
  }

  # Worst register first, one move at a time
  # A leaf's mean arrival is kept until a move touches the leaf. A try is made only where the
  # prediction gains 2 ps, since each try times the two nets twice.
  set moved 0
  set fixed [dict create]
  set leaf_means [dict create]
  for {set step 0} {$step < 4 * [llength $ports]} {incr step} {
    set pick ""
    foreach port $ports {
      lassign $port iterm pin
      set name [get_full_name $pin]
      if {[dict exists $fixed $name]} {
        continue
      }
      set offset [clock_port_offset [clock_corner_arrivals $pin $clock] $means]
      if {abs($offset) > $::clock_port_window && ($pick eq "" || abs($offset) > abs([lindex $pick 0]))} {
        set pick [list $offset {*}$port]
      }
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick offset iterm pin rx ry
    set name [get_full_name $pin]
    set net [$iterm getNet]
    set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
    set ranked {}
    dict for {leaf_name leaf} $leaves {
      lassign $leaf leaf_net lx ly registers
      set distance [expr {abs($lx - $rx) + abs($ly - $ry)}]
      if {$leaf_name eq [$net getName] || $distance > $::clock_port_reach} {
        continue
      }
      if {![dict exists $leaf_means $leaf_name]} {
        dict set leaf_means $leaf_name [clock_corner_means [lmap register $registers {clock_corner_arrivals $register $clock}]]
      }
      set predicted [expr {abs([clock_port_offset [dict get $leaf_means $leaf_name] $means])}]
      if {$predicted < abs($offset) - 2.0} {
        lappend ranked [list $predicted $leaf_name $distance]
      }
    }
    set best ""
    foreach item [lrange [lsort -real -index 0 $ranked] 0 1] {
      lassign $item predicted leaf_name distance
      set leaf_net [lindex [dict get $leaves $leaf_name] 0]
      $iterm disconnect
      $iterm connect $leaf_net
      clock_trim_estimate [list $net $leaf_net]
      set try [clock_port_offset [clock_corner_arrivals $pin $clock] $means]
      set try_slew [expr {[get_property $pin slew_max_rise] * 1.0}]
      if {abs($try) < abs($offset) - 1.0 && $try_slew <= max($slew, 60.0) \
          && ($best eq "" || abs($try) < abs([lindex $best 0]))} {
        set best [list $try $leaf_name $distance]
      }
      $iterm disconnect
      $iterm connect $net
      clock_trim_estimate [list $net $leaf_net]
    }
    if {$best eq ""} {
      dict set fixed $name 1
      puts [format "clock_port_registers: %s %+.1f ps from the mean, no leaf within %.0f um brings it nearer; left" \
        $name $offset $::clock_port_reach]
      continue
    }
    lassign $best try leaf_name distance
    set leaf [dict get $leaves $leaf_name]
    $iterm disconnect
    $iterm connect [lindex $leaf 0]
    clock_trim_estimate [list $net [lindex $leaf 0]]
    dict set leaves $leaf_name [lreplace $leaf 3 3 [concat [lindex $leaf 3] [list $pin]]]
    set old [dict get $leaves [$net getName]]
    dict set leaves [$net getName] [lreplace $old 3 3 [lsearch -all -inline -not -exact [lindex $old 3] $pin]]
    incr moved
    dict set fixed $name 1
    dict unset leaf_means $leaf_name
    dict unset leaf_means [$net getName]
    puts [format "clock_port_registers: %s from %s to %s (%.1f um), %+.1f to %+.1f ps from the mean" \
      $name [$net getName] $leaf_name $distance $offset $try]
  }

  # Offsets after the moves, against the mean of the moved tree
  clock_update
  set sums [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    dict for {corner time} [clock_corner_arrivals $pin $clock] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / $total}}]
  set ranges {}
  dict for {corner mean} $means {
    set offsets [lmap port $ports {expr {[dict get [clock_corner_arrivals [lindex $port 1] $clock] $corner] - $mean}}]
    lappend ranges [format "%s %+.1f to %+.1f ps (mean %.1f ps)" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
  return [list [llength $ports] $skipped $retapped $moved [join $ranges ", "]]
}

# Long nets of the ungated tree, split. A net of the builder's fifth level can run over 100 um
# from its BUFx24 to leaves at the ingest edge. Its sink slew then depends on the global route,
# and a slow one moves the port registers' reference and can cost the ingest 55 ps of setup
# (runs/r13_power_trials.rst).
# A net is taken when its worst sink slews over clock_split_slew at a loaded corner, or, for a net
# that feeds register leaves, when every sink lies beyond clock_split_reach um (Manhattan) from the
# driver, or when its box with the driver spans over clock_split_span um of half-perimeter and a
# sink lies beyond reach. Gate-tree nets are taken on slew alone. A net whose sinks all lie 70 to
# 80 um from its driver can pass the slew bar and still hold its ingest leaves almost 40 ps after
# the mean.
set ::clock_split_slew 100.0
set ::clock_split_reach 60.0
set ::clock_split_span 90.0
set ::clock_split_master BUFx12f_ASAP7_75t_SL
# A group of more sinks than this gets a buffer of the long net's own driver master
set ::clock_split_group 4
# Farthest sink of a group from its buffer, in um. A leaf 66 um from its split buffer switches
# 45 ps after it and sets the block's latest arrival.
set ::clock_split_group_reach 40.0
# A feed copy that drives further than clock_split_reach to its split buffer is this strong
set ::clock_split_feed_master BUFx24_ASAP7_75t_SL
# Share of sinks beyond reach at which the driver moves rather than gives them away
set ::clock_split_move_share 0.75
# Split buffers that one feed copy may serve
set ::clock_split_copy_groups 3

# Worst rising slew at a pin at one corner, in ps
proc clock_corner_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "clock_corner_slew: no slew of [get_full_name $pin] at $corner in '$text'"
  }
  return $slew
}

# Worst sink slew of a net at each loaded corner: list of {corner slew pin}
proc clock_net_slews {net} {
  set worst {}
  foreach corner [sta::scenes] {
    set entry [list $corner 0.0 -]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [clock_corner_slew $pin $corner]
      if {$slew > [lindex $entry 1]} {
        set entry [list $corner $slew [get_full_name $pin]]
      }
    }
    lappend worst $entry
  }
  return $worst
}

# A buffer that drives registers and no buffer (a register leaf or a spare buffer). The builder's
# dummy loads, buffers with no output net, do not count as buffers here.
proc clock_leaf_buffer {inst} {
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^BUFx} $name] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
      return 0
    }
    if {[regexp {^S?DF} $name]} {
      incr registers
    }
  }
  return [expr {$registers > 0}]
}

proc clock_driver_of {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  return [$output getInst]
}

proc clock_inst_point {inst dbu} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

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
  set copies 0
  set feed_copies [dict create]
  set split 0
  set moved 0
  set checked {}
  foreach entry $nets {
    lassign $entry driver net
    lassign [clock_inst_point $driver $dbu] dx dy
    set worst 0.0
    set sinks {}
    set leaf_net 1
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [expr {[get_property [get_pins $name] slew_max_rise] * 1.0}]
      set worst [expr {max($worst, $slew)}]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        incr buffers
        if {![clock_leaf_buffer $inst]} {
          set leaf_net 0
        }
      }
      lassign [clock_iterm_centre $iterm] x y
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      lappend sinks [list $iterm $x $y $name [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set leaf_net [expr {$leaf_net && $buffers > 0}]
    set nearest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 4}]]
    set farthest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 4}]]
    set box [clock_points_box [concat [lmap sink $sinks {lrange $sink 1 2}] [list [list $dx $dy]]]]
    lassign $box x0 y0 x1 y1
    set span [expr {$x1 - $x0 + $y1 - $y0}]
    set reasons {}
    if {$worst > $::clock_split_slew} {
      lappend reasons [format "worst sink slew %.1f ps" $worst]
    }
    if {$leaf_net && $nearest > $::clock_split_reach} {
      lappend reasons [format "sinks %.1f to %.1f um away" $nearest $farthest]
    }
    if {$leaf_net && $span > $::clock_split_span && $farthest > $::clock_split_reach} {
      lappend reasons [format "%.1f um of half-perimeter, sinks up to %.1f um away" $span $farthest]
    }
    if {[llength $reasons] == 0} {
      continue
    }
    set feed "NULL"
    set feed_driver ""
    set driver_input [$driver findITerm A]
    if {$driver_input ne "NULL"} {
      set feed [$driver_input getNet]
    }
    if {$feed ne "NULL"} {
      set feed_driver [clock_driver_of $feed]
    }
    set moved_here 0
    set touched [list $net]
    if {$feed ne "NULL"} {
      lappend touched $feed
    }

    # Every sink of a net that feeds register leaves out of reach, or nearly every one: the driver
    # moves to the far sinks' box, at the point nearest its own driver, so that its input wire
    # grows by as little as the move allows.
    # Giving nearly every sink to a split buffer behind a feed copy instead leaves the ingest
    # leaves' input slewing 84 ps at FF.
    set far_sinks {}
    foreach sink $sinks {
      if {[lindex $sink 4] > $::clock_split_reach} {
        lappend far_sinks $sink
      }
    }
    if {$leaf_net && [llength $far_sinks] >= $::clock_split_move_share * [llength $sinks]} {
      set sink_box [clock_points_box [lmap sink $far_sinks {lrange $sink 1 2}]]
      if {$feed_driver ne ""} {
        lassign [clock_inst_point $feed_driver $dbu] fx fy
        lassign [clock_box_nearest $sink_box $fx $fy] nx ny
      } else {
        set nx [clock_mean [lmap sink $far_sinks {lindex $sink 1}]]
        set ny [clock_mean [lmap sink $far_sinks {lindex $sink 2}]]
      }
      $driver setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
      # A move alone leaves the timer's delays on the driver's nets as they were, so its pins are
      # connected again before the estimate
      foreach iterm [list [$driver findITerm A] [$driver findITerm Y]] {
        set pin_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $pin_net
      }
      incr moved
      set moved_here 1
      puts [format "clock_split_far: %s (%s) moves %s from (%.1f, %.1f) to (%.1f, %.1f)" \
        [$net getName] [join $reasons ", "] [$driver getName] $dx $dy $nx $ny]
      set dx $nx
      set dy $ny
      set sinks [lmap sink $sinks {
        lassign $sink iterm x y name
        list $iterm $x $y $name [expr {abs($x - $dx) + abs($y - $dy)}]
      }]
    }

    set far {}
    foreach sink $sinks {
      if {[lindex $sink 4] > $::clock_split_reach} {
        lappend far $sink
      }
    }
    if {[llength $far] == 0} {
      lappend checked {*}$touched
      if {!$moved_here} {
        puts [format "clock_split_far: %s (%s) has no sink beyond %.1f um of its driver; left" \
          [$net getName] [join $reasons ", "] $::clock_split_reach]
      }
      clock_trim_estimate $touched
      continue
    }
    set far [lsort -real -decreasing -index 4 $far]
    incr split

    # Each group of far sinks gets a buffer at the point of its box nearest the feed. The buffer
    # is fed from a copy of the feed's driver, placed beside that driver and fed from its input,
    # so that its sinks pass as many buffers as their neighbours and the feed net keeps its short
    # wires. Hung on the feed net itself, some 150 um away, the buffer slows that net's sinks to
    # 122 ps of slew at SS. Fed from the long net, it adds a level, and its registers set the
    # block's latest arrival.
    set source $feed
    set fx $dx
    set fy $dy
    set copy_input "NULL"
    if {$feed_driver ne "" && [regexp {^BUFx} [[$feed_driver getMaster] getName]]} {
      set copy_input [[$feed_driver findITerm A] getNet]
      lassign [clock_inst_point $feed_driver $dbu] fx fy
    } elseif {$feed eq "NULL"} {
      set source $net
    }
    while {[llength $far] > 0} {
      set group [list [lindex $far 0]]
      set rest {}
      foreach sink [lrange $far 1 end] {
        set points [lmap member [concat $group [list $sink]] {lrange $member 1 2}]
        lassign [clock_box_nearest [clock_points_box $points] $fx $fy] bx by
        if {[clock_points_reach $bx $by $points] <= $::clock_split_group_reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      # A buffer at the group's centre doubles the wire, which runs past the near leaves and back,
      # and brings the ingest registers within 2 ps of sign-off's 50 ps port skew at SS.
      lassign [clock_box_nearest [clock_points_box [lmap sink $group {lrange $sink 1 2}]] $fx $fy] cx cy
      set input $source
      set via ""
      # One copy serves a few split buffers, since each copy loads the net above the feed
      if {$copy_input ne "NULL"} {
        set length [expr {abs($cx - $fx) + abs($cy - $fy)}]
        set copy_master [expr {$length > $::clock_split_reach ? $::clock_split_feed_master : [[$feed_driver getMaster] getName]}]
        set key [$feed_driver getName]
        if {[dict exists $feed_copies $key] && [lindex [dict get $feed_copies $key] 2] < $::clock_split_copy_groups} {
          lassign [dict get $feed_copies $key] copy input groups
          if {$copy_master eq $::clock_split_feed_master && [[$copy getMaster] getName] ne $copy_master} {
            $copy swapMaster [[ord::get_db] findMaster $copy_master]
          }
          dict set feed_copies $key [list $copy $input [expr {$groups + 1}]]
        } else {
          set copy [odb::dbInst_create $block [[ord::get_db] findMaster $copy_master] "clock_split_feed_$copies"]
          lassign [$feed_driver getLocation] px py
          $copy setLocation $px $py
          $copy setPlacementStatus PLACED
          set input [odb::dbNet_create $block "clock_split_fed_$copies"]
          $input setSigType CLOCK
          [$copy findITerm A] connect $copy_input
          [$copy findITerm Y] connect $input
          dict set feed_copies $key [list $copy $input 1]
          incr copies
        }
        lappend touched $copy_input $input
        set via [format " (%s, %.1f um to the buffer, beside %s)" [[$copy getMaster] getName] $length [$feed_driver getName]]
      }
      set name "clock_split_buffer_$count"
      set group_master $master
      if {[llength $group] > $::clock_split_group} {
        set group_master [$driver getMaster]
      }
      set buffer [odb::dbInst_create $block $group_master $name]
      $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clock_split_$count"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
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
      puts [format "clock_split_far: %s (%s) gives %d sinks to %s at (%.1f, %.1f), fed from %s%s: %s" \
        [$net getName] [join $reasons ", "] [llength $group] $name $cx $cy [$input getName] $via [join $names " "]]
    }
    clock_trim_estimate [lsort -unique $touched]
    lappend checked {*}$touched
  }

  # Worst sink slew of every net touched, at each loaded corner
  set over 0
  foreach name [lsort -unique [lmap net $checked {$net getName}]] {
    set net [$block findNet $name]
    set figures {}
    foreach entry [clock_net_slews $net] {
      lassign $entry corner slew pin
      lappend figures [format "%s %.1f ps at %s" $corner $slew $pin]
      if {$slew > $::clock_split_slew} {
        incr over
      }
    }
    puts "clock_split_far: $name after the split: [join $figures {, }]"
  }
  if {$over > 0} {
    puts "clock_split_far: $over net and corner figures over the $::clock_split_slew ps bar"
  }
  return [list $split $count $moved $over]
}

# Registers above the leaf level
# A register hung directly on a tree net that also drives tree buffers switches one buffer ahead
# of the registers of its neighbours' leaves, and further ahead once the long-net split moves that
# net's driver beside it (runs/r21_clean_run.rst: 14 ps before every other register). Each register
# or spare flop on such a net, in the ungated tree or below a clock gate, moves to the leaf net of
# the same tree whose nearest register clock pin lies nearest its own, within clock_lower_reach um
# (Manhattan), so that no register changes its clock gate. One with no such leaf gets a buffer of
# its own beside it, fed from the present net, which puts it one level down like a leaf register.
# A buffer counts when it drives a net; the builder's dummy loads do not.
set ::clock_lower_reach 30.0
set ::clock_lower_buffer_master BUFx4f_ASAP7_75t_SL

proc clock_drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Register and spare flop clock pins of a net
proc clock_register_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets of each tree: the clock net and every clock gate's output net, each with the nets below it
# through plain buffers: list of {root_net nets}
proc clock_trees {block clock} {
  set roots [list [[$block findBTerm $clock] getNet]]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend roots [$output getNet]
    }
  }
  set trees {}
  foreach root $roots {
    set nets [list $root]
    foreach candidate [clock_tree_buffers $root] {
      lappend nets [lindex $candidate 2]
    }
    lappend trees [list $root $nets]
  }
  return $trees
}

proc clock_lower_registers {block clock} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  clock_update
  set moved 0
  set buffered 0
  set upper_nets 0
  foreach tree [clock_trees $block $clock] {
    lassign $tree root nets
    set leaves {}
    set upper {}
    foreach net $nets {
      set name [$net getName]
      if {[string match sram_clock* $name]} {
        continue
      }
      set registers [clock_register_iterms $net]
      if {[llength $registers] == 0} {
        continue
      }
      if {[clock_drives_buffer $net]} {
        lappend upper [list $net $registers]
      } elseif {![string match clock_spare* $name]} {
        lappend leaves $net
      }
    }
    foreach entry $upper {
      lassign $entry net registers
      incr upper_nets
      foreach iterm $registers {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set before [clock_pin_arrival $pin_name $clock]
        lassign [clock_iterm_centre $iterm] rx ry
        set rx [expr {$rx / $dbu}]
        set ry [expr {$ry / $dbu}]
        set best ""
        foreach leaf $leaves {
          if {[llength [$leaf getITerms]] > $::clock_far_leaf_loads} {
            continue
          }
          foreach other [clock_register_iterms $leaf] {
            if {[string match spare_* [[$other getInst] getName]]} {
              continue
            }
            lassign [clock_iterm_centre $other] ox oy
            set distance [expr {abs($ox / $dbu - $rx) + abs($oy / $dbu - $ry)}]
            if {$distance <= $::clock_lower_reach && ($best eq "" || $distance < [lindex $best 0])} {
              set best [list $distance $leaf]
            }
          }
        }
        if {$best ne ""} {
          lassign $best distance leaf
          $iterm disconnect
          $iterm connect $leaf
          clock_trim_estimate [list $net $leaf]
          incr moved
          puts [format "clock_lower_registers: %s from %s, which drives tree buffers (register at %s ps), to the leaf %s, %.1f um to its nearest register, register at %.1f ps" \
            $pin_name [$net getName] [expr {$before eq "" ? "-" : [format %.1f $before]}] [$leaf getName] $distance [clock_pin_arrival $pin_name $clock]]
          continue
        }
        set name "clock_lower_buffer_$buffered"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_lower_buffer_master] $name]
        lassign [[$iterm getInst] getLocation] ix iy
        $buffer setLocation $ix $iy
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clock_lower_$buffered"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm Y] connect $output
        clock_trim_estimate [list $net $output]
        incr buffered
        puts [format "clock_lower_registers: %s on %s, which drives tree buffers, has no leaf register within %.1f um; %s beside it, register at %.1f ps against %s ps" \
          $pin_name [$net getName] $::clock_lower_reach $name [clock_pin_arrival $pin_name $clock] [expr {$before eq "" ? "-" : [format %.1f $before]}]]
      }
    }
  }
  return [list $upper_nets $moved $buffered]
}
