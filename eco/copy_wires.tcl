# Wire shapes of a net, and the copy of its wires from another database

proc wire_shapes {wire} {
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend found [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $found]
}

# Patches of a wire, each as layer and box. They are offsets from the last
# point, which the path iterator leaves out; the decoder returns the offsets
# only through references, which Tcl cannot pass, so they are read from the
# wire's data words.
proc wire_patches {wire} {
  set found {}
  set points {}
  set x 0
  set y 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      lassign [dict get $points [$decoder getJunctionValue]] x y
      continue
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
      lappend found [list [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}]]
      continue
    } elseif {$op != $::odb::dbWireDecoder_VIA && $op != $::odb::dbWireDecoder_TECH_VIA} {
      continue
    }
    dict set points [$decoder getJunctionId] [list $x $y]
  }
  return $found
}

# A non-default rule of the other database, found by name in this one
proc layer_rule {block rule layer} {
  set name [[$rule getNonDefaultRule] getName]
  set ndr [$block findNonDefaultRule $name]
  if {$ndr eq "NULL"} {
    set ndr [[[$block getDataBase] getTech] findNonDefaultRule $name]
  }
  if {$ndr eq "NULL"} {
    utl::error FLW 987 "Non-default rule $name is not in the database."
  }
  return [$ndr getLayerRule $layer]
}

# The decoder walks the source wire's paths, points and vias, and the
# encoder writes them again with this database's layers, vias and pins.
# Junction ids differ between the two, so they are mapped as they come.
proc copy_wire {source net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set target [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $target
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  set junctions {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set start [expr {$op == $::odb::dbWireDecoder_PATH ? $layer : [dict get $junctions [$decoder getJunctionValue]]}]
      set type [$decoder getWireType]
      if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
        $decoder next
        $encoder newPath $start $type [layer_rule $block [$decoder getRule] $layer]
      } else {
        $encoder newPath $start $type
      }
    } elseif {$op == $::odb::dbWireDecoder_SHORT} {
      $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
        [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
      $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
        [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$block findVia [[$decoder getVia] getName]]
      if {$via eq "NULL"} {
        utl::error FLW 985 "Via [[$decoder getVia] getName] of net [$net getName] is not in the database."
      }
      dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      $encoder addRect {*}[lmap offset {0 1 2 3} {$source getData [expr {$index + $offset}]}]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      set inst [$block findInst [[$iterm getInst] getName]]
      $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    } else {
      utl::error FLW 986 "Wire opcode $op of net [$net getName] is not copied."
    }
  }
  $encoder end
  return $target
}
