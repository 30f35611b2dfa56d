# Abstract check: a LEF against the database it was written from

set reserved_layer M7
set supply_layer M9
set strip_count 3

source [file join [file dirname [info script]] .. .. scripts check_setup.tcl]

require_files {VIEW_DB VIEW_FILE} "Abstract check"
read_block $::env(VIEW_DB)
set width [$die dx]
set height [$die dy]
read_lef -library $::env(VIEW_FILE)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "FAIL macro: no macro [$block getName] in $::env(VIEW_FILE)"
  puts "Abstract check: FAIL"
  exit 1
}

proc relative {box} {
  upvar #0 die die
  return [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
}

proc compare {item wanted found} {
  set missing {}
  foreach entry $wanted {
    if {$entry ni $found} {
      lappend missing $entry
    }
  }
  set extra {}
  foreach entry $found {
    if {$entry ni $wanted} {
      lappend extra $entry
    }
  }
  verdict $item [expr {[llength $wanted] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $found] in the LEF against [llength $wanted] in the database, [llength $missing] missing[expr {[llength $missing] ? " ([join [lrange $missing 0 2] {, }])" : ""}], [llength $extra] extra[expr {[llength $extra] ? " ([join [lrange $extra 0 2] {, }])" : ""}]"
}

# Outline
verdict macro [expr {[$master getType] eq "BLOCK" && [$master getWidth] == $width && [$master getHeight] == $height}] \
  [format "%s %s, %.3f x %.3f um against a die of %.3f x %.3f um" [$master getName] [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# Signal pins
set wanted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend wanted [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] {*}[relative $box]]
    }
  }
}
set found {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [$mterm getName] [$mterm getIoType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
compare "signal pins" $wanted $found

# Pin edges
# Each signal pin touches one edge of the macro, on M4 at the west and east
# edges and on M5 at the north edge. No pin is on the south edge.
set edge_layers {west M4 east M4 north M5}
set edge_counts [dict create west 0 east 0 north 0]
set stray {}
foreach entry $found {
  lassign $entry name direction layer x0 y0 x1 y1
  set edges {}
  foreach {edge touches} [list west [expr {$x0 == 0}] east [expr {$x1 == $width}] \
      south [expr {$y0 == 0}] north [expr {$y1 == $height}]] {
    if {$touches} {
      lappend edges $edge
    }
  }
  if {[llength $edges] == 1 && [dict exists $edge_layers $edges] && [dict get $edge_layers $edges] eq $layer} {
    dict incr edge_counts $edges
  } else {
    lappend stray "$name on $layer at [expr {[llength $edges] ? [join $edges /] : "no edge"}]"
  }
}
verdict "pin edges" [expr {[llength $found] > 0 && [llength $stray] == 0}] \
  "[join [lmap {edge count} $edge_counts {format "%d %s (%s)" $count $edge [dict get $edge_layers $edge]}] {, }], none south, [llength $stray] elsewhere[expr {[llength $stray] ? " ([join [lrange $stray 0 2] {, }])" : ""}]"

# Supply pins
# Every strap of the supplies on the top layer is a pin shape, and the pins
# have no other shape.
foreach type {POWER GROUND} {
  set wanted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne $type} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
          lappend wanted [list [$net getName] $supply_layer {*}[relative $box]]
        }
      }
    }
  }
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne $type} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  compare "[string tolower $type] pins on $supply_layer" $wanted $found
}

# Obstructions
# Each layer is cut into columns at every rectangle edge. A column must be
# covered over the full height or not at all.
proc columns {rects} {
  upvar #0 width width height height
  set edges [list 0 $width]
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set result {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list [expr {max(0, $y0)}] [expr {min($height, $y1)}]]
      }
    }
    set covered 0
    set top 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 > $top} {
        incr covered [expr {$y1 - max($y0, $top)}]
        set top $y1
      }
    }
    set state [expr {$covered >= $height ? "full" : ($covered == 0 ? "free" : "partial")}]
    if {[llength $result] && [lindex $result end 2] eq $state} {
      lset result end 1 $right
    } else {
      lappend result [list $left $right $state]
    }
  }
  return $result
}

set layer_rects [dict create]
set outside 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend layer_rects $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
    incr outside
  }
}
verdict "obstruction outline" [expr {$outside == 0}] "$outside obstruction shapes beyond the macro's outline"

# Grid below the supply pins
# The layer under the pins holds the grid's own straps, which the top level
# must not touch, so each of them lies inside the abstract's obstruction.
set grid_layer [[$tech findRoutingLayer [expr {[[$tech findLayer $supply_layer] getRoutingLevel] - 1}]] getName]
set straps 0
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $grid_layer} {
        continue
      }
      incr straps
      lassign [relative $box] x0 y0 x1 y1
      set covered 0
      foreach rect [expr {[dict exists $layer_rects $grid_layer] ? [dict get $layer_rects $grid_layer] : {}}] {
        if {[lindex $rect 0] <= $x0 && [lindex $rect 1] <= $y0 && [lindex $rect 2] >= $x1 && [lindex $rect 3] >= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr bare
      }
    }
  }
}
verdict "grid on $grid_layer" [expr {$straps > 0 && $bare == 0}] \
  "$straps supply straps in the database, [expr {$straps - $bare}] inside the abstract's $grid_layer obstruction"

set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend strips [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}] free]
  }
}
set strips [lsort -integer -index 0 $strips]

set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set rects [expr {[dict exists $layer_rects $name] ? [dict get $layer_rects $name] : {}}]
  set found [columns $rects]
  set notes [lmap column $found {format "%.3f-%.3f %s" [expr {[lindex $column 0] / double($dbu)}] \
    [expr {[lindex $column 1] / double($dbu)}] [lindex $column 2]}]
  if {$name eq $reserved_layer} {
    set expected {}
    set x 0
    foreach strip $strips {
      if {[lindex $strip 0] > $x} {
        lappend expected [list $x [lindex $strip 0] full]
      }
      lappend expected $strip
      set x [lindex $strip 1]
    }
    if {$x < $width} {
      lappend expected [list $x $width full]
    }
    verdict "obstruction $name" [expr {[llength $strips] == $strip_count && $found eq $expected}] \
      "free exactly over the [llength $strips] reserved strips of the database (want $strip_count): [join $notes {, }]"
  } elseif {[$layer getRoutingLevel] < $supply_level} {
    verdict "obstruction $name" [expr {$found eq [list [list 0 $width full]]}] "whole block: [join $notes {, }]"
  } else {
    verdict "obstruction $name" [expr {[llength $rects] == 0}] "none on or above the supply pin layer: [llength $rects] shapes"
  }
}

puts "Abstract check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
