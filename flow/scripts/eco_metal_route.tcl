# Metal-only ECO: routing of the touched nets in a scratch database from the patched DEF

# The router moves the wires of every net that it may touch, clock trunks included, and marking
# wires FIXED does not stop it. Here every net that the change list leaves alone becomes a special
# net whose shapes are special wires, so only the touched nets are routed. Reading the .odb here
# can crash the router, so the scratch session starts from the DEF.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top_layer $::env(ECO_TOP_LAYER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $results/6_eco_edit.def
set block [ord::get_db_block]

# Touched nets
set touched [dict create]
set stream [open $results/6_eco_nets.txt]
while {[gets $stream name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "eco: touched net $name is not in the patched DEF"
  }
  dict set touched $name $net
}
close $stream

# Held nets as special wires
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires ($shapes shapes), [dict size $touched] nets to route"

# Spots where an earlier round's check (eco_metal_check.tcl) found a marker on a touched net, as
# obstructions on their layer, so that the touched nets are routed around them. The obstructions
# live in this scratch database only.
set blocks_file $results/6_eco_blocks.txt
set blocks 0
if {[file exists $blocks_file]} {
  set tech [[ord::get_db] getTech]
  set stream [open $blocks_file]
  while {[gets $stream line] >= 0} {
    if {$line eq ""} {
      continue
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![string is integer -strict $x1] || ![string is integer -strict $y2]} {
      utl::error FLW 946 "eco: bad line in $blocks_file: $line"
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr blocks
  }
  close $stream
}
puts "eco: $blocks obstructions from earlier rounds' checks"

# Global route of the touched nets
# The held wires already take their tracks from the capacity, so the flow's adjustments, which
# stand in for wires not yet routed, are left out. Overflow is left to the detailed router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt -verbose

# Detailed route
detailed_route -output_drc $reports/6_eco_route_drc.rpt -output_maze $results/6_eco_maze.log -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: router violations $violations"

if {![design_is_routed -verbose]} {
  utl::error FLW 942 "eco: touched nets left unrouted"
}
if {$violations > 0} {
  utl::error FLW 943 "eco: the router left $violations violations ($reports/6_eco_route_drc.rpt)"
}

# Shapes of a wire, for the splice to compare with its own
proc eco_wire_shapes {wire} {
  global path path_shape iterator
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# Wires of the touched nets, opcode by opcode
# Junction ids are those of this database; the splice maps them to its own.
set decoder [odb::dbWireDecoder]
set out [open $results/6_eco_wires.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      utl::error FLW 944 "eco: net $name has no wire after routing"
    }
    continue
  }
  puts $out [list net $name]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        puts $out [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      4 {
        lassign [$decoder getPoint] x y
        puts $out [list point $x $y [$decoder getJunctionId]]
      }
      5 {
        lassign [$decoder getPoint_ext] x y extension
        puts $out [list point_ext $x $y $extension [$decoder getJunctionId]]
      }
      6 {
        puts $out [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        puts $out [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        # The decoder hands a patch's offsets back through references, which Tcl can't take, so
        # they are read from the wire's own data after the opcode.
        set index [$decoder getJunctionId]
        puts $out [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      9 - 10 {
      }
      12 {
        break
      }
      default {
        utl::error FLW 945 "eco: net $name has wire opcode $opcode, which the splice does not carry"
      }
    }
  }
  puts $out [list end $name]
  puts $out [list shapes $name [eco_wire_shapes $wire]]
}
close $out
