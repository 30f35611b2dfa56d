# Abstract LEF of the block for the top level

source [file join [file dirname [info script]] load.tcl]

set output [view_setting VIEW_FILE]
read_view_database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reserved_layer M7

proc rect_line {x0 y0 x1 y1} {
  upvar #0 dbu dbu die die
  set values {}
  foreach value [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]] {
    lappend values [string trimright [string trimright [format %.6f [expr {$value / double($dbu)}]] 0] .]
  }
  return "     RECT  [join $values { }] ;"
}

# write_abstract_lef obstructs every layer that holds a shape over the whole
# block, M7 and the M9 supply pins included. Its OBS section is rebuilt below.
write_abstract_lef -bloat_occupied_layers $output.tool

# Reserved strips
# The floorplan keeps the top level's tracks free with full-height routing
# blockages, whose edges are the outer edges of the reserved wires.
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend strips [list [$box xMin] [$box xMax]]
  }
}
if {[llength $strips] == 0} {
  error "views: no full-height $reserved_layer blockage in [view_setting VIEW_DB]"
}
set strips [lsort -integer -index 0 $strips]

# Supply pin layer
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
if {[llength $pin_layers] != 1} {
  error "views: the supply pins must lie on one layer, found {$pin_layers}"
}
set pin_level [[$tech findLayer $pin_layers] getRoutingLevel]

# Obstructions
# Every routing layer under the supply pins is obstructed over the whole
# block, the reserved layer everywhere but its strips. The top level so sees
# its strips free and reaches the supply pins from above. Layers other than
# routing layers keep what write_abstract_lef gave.
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $pin_level} {
    continue
  }
  lappend obstructions "    LAYER [$layer getName] ;"
  if {[$layer getName] eq $reserved_layer} {
    set x [$die xMin]
    foreach strip $strips {
      if {[lindex $strip 0] > $x} {
        lappend obstructions [rect_line $x [$die yMin] [lindex $strip 0] [$die yMax]]
      }
      set x [lindex $strip 1]
    }
    if {$x < [$die xMax]} {
      lappend obstructions [rect_line $x [$die yMin] [$die xMax] [$die yMax]]
    }
  } else {
    lappend obstructions [rect_line [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
}

# Rewrite
set channel [open $output.tool]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
file delete $output.tool
set result {}
set section ""
set keep_layer 0
foreach line $lines {
  if {$line eq "  OBS"} {
    lappend result $line {*}$obstructions
    set section obstructions
  } elseif {$section eq "obstructions" && $line eq "  END"} {
    lappend result $line
    set section done
  } elseif {$section eq "obstructions"} {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set keep_layer [expr {[[$tech findLayer $layer] getType] ne "ROUTING"}]
    }
    if {$keep_layer} {
      lappend result $line
    }
  } else {
    lappend result $line
  }
}
if {$section ne "done"} {
  error "views: write_abstract_lef gave no OBS section"
}
set channel [open $output w]
puts $channel [join $result "\n"]
close $channel

puts [format "views: %s obstructed except %d strips, routing layers below the supply pins on %s obstructed" \
  $reserved_layer [llength $strips] $pin_layers]
