# Detailed routing of the ECO's changed nets alone, in a scratch session
#
# The router works through every tile of the die and may rip up any regular
# net near a violation, so on the full database it reroutes neighbours and
# takes as long as a first route. Here every other net's wires become
# routing obstructions, shape for shape, and the net is made special with no
# wiring, so that the router routes only the listed nets. Held as special
# wiring instead, the other nets' wires were not checked for corner spacing
# and end-of-line keep-out, which the router holds against obstructions. The
# session reads the DEF, since the conversion crashes on a database read
# from .odb.

source [file join [file dirname [file normalize [info script]]] copy_wires.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

set listed {}
set list_file [open $::env(ROUTE_NETS)]
while {[gets $list_file name] >= 0} {
  dict set listed $name 1
}
close $list_file

# Listed nets lose the wires that they have, and every other net is held.
foreach name [dict keys $listed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held 0
set shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            incr shapes
          }
        } else {
          odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          incr shapes
        }
      }
    }
    foreach patch [wire_patches $wire] {
      odb::dbObstruction_create $block {*}$patch
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 990 "Held $held nets, with $shapes obstructions; [dict size $listed] nets to route."

# Keep-outs: routing obstructions over the places where an earlier round's
# wires broke a spacing rule against a held wire, which the router does not
# check against special wiring. The listed nets must route around them.
set keepouts 0
if {[info exists ::env(ROUTE_KEEPOUTS)] && [file exists $::env(ROUTE_KEEPOUTS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set keepout_file [open $::env(ROUTE_KEEPOUTS)]
  while {[gets $keepout_file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 991 "No layer $name for the keep-out '$line'."
    }
    odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr keepouts
  }
  close $keepout_file
}
utl::info FLW 992 "$keepouts keep-outs."

# Routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(ROUTE_GUIDES)
set_thread_count $::env(NUM_CORES)
detailed_route \
  -output_drc $::env(ROUTE_DRC) \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
write_db $::env(ROUTE_DB)
