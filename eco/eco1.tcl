# ECO 1 on release 1.1's routed database: STATUS.LAST_REJECT and ID revision 2

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO1_DB)
set ::env(ECO1_DIR) [file dirname [file normalize [info script]]]
source $::env(ECO1_DIR)/copy_wires.tcl

# The database carries the cut resistances that flow/rc.tcl scales for the
# parasitic estimate. The extraction at the end needs the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::notes {}
proc note {line} {
  puts "ECO1: $line"
  lappend ::notes $line
}

# Extraction
# The extractor reorders the wires of the database that it reads, so it runs
# in a session of its own, on a copy written after the platform's cut
# resistances were set. The kit's rules hold one model, read for both corners.
proc extract {database name} {
  set spef $::env(OBJECTS_DIR)/$name.spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(ECO1_EXTRACT) >& $::env(LOG_DIR)/6_$name.log
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slacks {} {
  set found {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set found $corner $side [sta::format_time [sta::worst_slack_scene $scene $side] 2]
    }
  }
  return $found
}

write_db $::env(OBJECTS_DIR)/eco1_before.odb
extract $::env(OBJECTS_DIR)/eco1_before.odb eco1_before
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set before [slacks]

# Start state
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc connections {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set start_nets [connections $block]

proc drc_items {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set items {}
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    regexp {^\s*([^\n]+)} $block -> kind
    regexp {bbox = (.*)} $block -> where
    set names {}
    foreach {match name} [regexp -all -inline {net:([^\s,]+)} $block] {
      lappend names $name
    }
    lappend items [list "$kind [string trim $where]" $names [regexp {srcs:[^\n]*obstruction:} $block]]
  }
  return $items
}

# Signal nets with a wire shape or patch within a margin of any of the boxes,
# which are given in microns
proc nets_near {block boxes margin} {
  set dbu [$block getDbUnitsPerMicron]
  set grown {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend grown [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
      [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  }
  set found {}
  if {![llength $grown]} {
    return $found
  }
  set left [tcl::mathfunc::min {*}[lmap box $grown {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $grown {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $grown {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $grown {lindex $box 3}]]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape xMin] <= $right && [$shape xMax] >= $left && [$shape yMin] <= $top && [$shape yMax] >= $bottom} {
          lappend shapes [list - [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    if {![llength $shapes]} {
      continue
    }
    set near 0
    foreach shape [concat $shapes [wire_patches $wire]] {
      lassign $shape layer x1 y1 x2 y2
      foreach box $grown {
        if {$x1 <= [lindex $box 2] && $x2 >= [lindex $box 0] && $y1 <= [lindex $box 3] && $y2 >= [lindex $box 1]} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend found [$net getName]
    }
  }
  return $found
}

# The checker keeps the design that it first loaded, so each check runs in
# a session of its own on a database file. It checks the boxes listed in a
# file, in database units.
proc check_block {database name boxes} {
  set file $::env(REPORTS_DIR)/6_eco1_$name.rpt
  exec env CHECK_DB=$database CHECK_REPORT=$file CHECK_BOXES=$boxes \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(ECO1_DIR)/check_routing.tcl >& $::env(LOG_DIR)/6_eco1_$name.log
  return [drc_items $file]
}

# The boxes that a round's checker reads: every 10 um square of the die that
# a wire or patch of the listed nets comes within 1 um of, joined along each
# row. On the whole die the checker needs about 37 GB; on these boxes a few.
# The start is checked on the same boxes, so that a finding at a box's edge,
# or one that the start already has, is not taken for the ECO's.
proc check_boxes {block names file} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {10 * $dbu}]
  set grow $dbu
  set die [$block getDieArea]
  set cells {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set shapes [wire_patches $wire]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        lappend shapes [list - [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach shape $shapes {
      lassign $shape - x1 y1 x2 y2
      for {set ix [expr {max(0, ($x1 - $grow) / $grid)}]} {$ix <= ($x2 + $grow) / $grid} {incr ix} {
        for {set iy [expr {max(0, ($y1 - $grow) / $grid)}]} {$iy <= ($y2 + $grow) / $grid} {incr iy} {
          dict set cells $iy $ix 1
        }
      }
    }
  }
  set boxes {}
  foreach iy [lsort -integer [dict keys $cells]] {
    set run {}
    foreach ix [lsort -integer [dict keys [dict get $cells $iy]]] {
      if {[llength $run] && $ix == [lindex $run 1] + 1} {
        lset run 1 $ix
      } else {
        if {[llength $run]} {
          lappend boxes [list {*}$run $iy]
        }
        set run [list $ix $ix]
      }
    }
    lappend boxes [list {*}$run $iy]
  }
  set handle [open $file w]
  foreach box $boxes {
    lassign $box ix1 ix2 iy
    puts $handle [list [expr {max([$die xMin], $ix1 * $grid)}] [expr {max([$die yMin], $iy * $grid)}] \
      [expr {min([$die xMax], ($ix2 + 1) * $grid)}] [expr {min([$die yMax], ($iy + 1) * $grid)}]]
  }
  close $handle
  return [llength $boxes]
}

global_route -start_incremental

# Patch
# eco/cone_patch.py lists the edits: new nets and cells, pins to connect and
# disconnect, and the swept gates. New cells start at the middle of what they
# connect to.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "ECO1: net $name is not in the database."
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "ECO1: instance $name is not in the database."
  }
  return $inst
}

set new_cells {}
set removed_cells {}
set endpoint_names {}
set patch [open $::env(ECO1_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    inst {
      lassign $fields - name master x y
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
    connect {
      lassign $fields - name pin net
      [[find_inst $block $name] findITerm $pin] connect [find_net $block $net]
      if {$pin in {D SI}} {
        lappend endpoint_names $name
      }
    }
    disconnect {
      lassign $fields - name pin
      [[find_inst $block $name] findITerm $pin] disconnect
    }
    remove {
      set name [lindex $fields 1]
      odb::dbInst_destroy [find_inst $block $name]
      lappend removed_cells $name
    }
    default {
      utl::error FLW 982 "ECO1: unknown edit '$line'."
    }
  }
}
close $patch

proc destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Nets that lost every pin with the swept gates
set emptied {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied [$net getName]
    odb::dbNet_destroy $net
  }
}
global_connect

# Placement
# Every start cell is locked, so that only the new cells move into free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Timing of the new paths
# Nets that the patch made or changed have no extracted parasitics until
# they are routed, which makes their data early: the hold estimate is on the
# safe side. Repair may buffer only those nets, so no start path changes.
proc changed_nets {block start_nets} {
  set found {}
  dict for {name pins} [connections $block] {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
      lappend found $name
    }
  }
  return $found
}

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc new_endpoints {block names} {
  set found {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin {D SI} {
      lappend found [sta::find_pin $name/$pin]
    }
  }
  return $found
}

proc endpoint_slacks {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list [format %.2f $setup] [format %.2f $hold]]
}

set changed [changed_nets $block $start_nets]
foreach net [$block getNets] {
  if {[$net getName] ni $changed} {
    $net setDoNotTouch 1
  }
}

# Endpoints of the new paths: the changed and new registers, and the
# register after the new ones in the scan chain
set endpoints [new_endpoints $block [lsort -unique $endpoint_names]]
lassign [endpoint_slacks $endpoints] setup hold
note "new paths before repair: setup $setup ps, hold $hold ps ([llength $endpoints] register pins)"
report_checks -path_delay min -to $endpoints -group_path_count 3 -format full_clock_expanded

repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN) -setup_margin 0 -verbose
lassign [endpoint_slacks $endpoints] setup hold
note "new paths after repair: setup $setup ps, hold $hold ps"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set reroute [changed_nets $block $start_nets]
destroy_wires $block $reroute
global_route -end_incremental

# Nets whose wires on M1, M2 or the vias between run over a new cell, which
# the cell's pins and obstructions would short
proc nets_over {block cells} {
  set boxes [lmap inst $cells {$inst getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layer [$via getBottomLayer]
          } else {
            set layer [$shape getTechLayer]
          }
          lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    if {![llength $shapes]} {
      continue
    }
    set over 0
    foreach shape [concat $shapes [wire_patches $wire]] {
      lassign $shape layer x1 y1 x2 y2
      if {[$layer getName] ni {M1 M2}} {
        continue
      }
      foreach box $boxes {
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
          set over 1
        }
      }
    }
    if {$over} {
      lappend found [$net getName]
    }
  }
  return $found
}

set added_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_insts $inst
  }
}
set covering {}
foreach name [nets_over $block $added_insts] {
  if {$name ni $reroute} {
    lappend covering $name
  }
}
destroy_wires $block $covering
note "nets whose wires run over a new cell, routed again: [llength $covering] ([join $covering { }])"

# Detailed routing of the changed nets
# route_nets.tcl routes them alone in a scratch session, where every other
# net's wires are routing obstructions, and their wires are copied back from
# its database. Once it reports no violation, the router's checker runs on
# the patched block around the nets just copied back, and what it finds
# beyond the start's own findings in the same boxes is new. With
# ECO1_ROUTE_KEEPOUT above 0, the ECO's own nets that a finding names are
# routed again in the next round around an obstruction over the finding, and
# the fixed net stays as it is; a finding that names none of the ECO's nets
# frees the nets that it names, and every signal net within
# ECO1_ROUTE_MARGIN of it. Six rounds at most.
write_guides $::env(OBJECTS_DIR)/eco1.guide
set route_names [concat $reroute $covering]
set neighbours $covering
set pending $route_names
set open_def $::env(OBJECTS_DIR)/eco1_open_1.def
write_def $open_def
set violations -1
set keepouts {}
set dropped 0
file delete $::env(OBJECTS_DIR)/eco1_keepouts.txt
for {set round 1} {$round <= 6} {incr round} {
  set listing [open $::env(OBJECTS_DIR)/eco1_nets.txt w]
  puts $listing [join $pending \n]
  close $listing
  set drc $::env(REPORTS_DIR)/6_eco1_drc_$round.rpt
  set log $::env(LOG_DIR)/6_eco1_route_$round.log
  exec env ROUTE_END_ITERATION=$::env(ECO1_ROUTE_ITERATIONS) ROUTE_DEF=$open_def \
    ROUTE_NETS=$::env(OBJECTS_DIR)/eco1_nets.txt ROUTE_GUIDES=$::env(OBJECTS_DIR)/eco1.guide \
    ROUTE_DB=$::env(OBJECTS_DIR)/eco1_routed.odb ROUTE_DRC=$drc ROUTE_KEEPOUTS=$::env(OBJECTS_DIR)/eco1_keepouts.txt \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(ECO1_DIR)/route_nets.tcl >& $log
  set handle [open $log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
  close $handle
  if {![llength $counts]} {
    utl::error FLW 988 "ECO1: the scratch route reported no violation count, see $log."
  }
  set violations [lindex $counts end]
  set copied 0
  if {$violations > 0} {
    set items [drc_items $drc]
    set where "the scratch route"
  } else {
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $::env(OBJECTS_DIR)/eco1_routed.odb
    set routed_block [[$routed getChip] getBlock]
    foreach name $pending {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set source [[$routed_block findNet $name] getWire]
      if {$source ne "NULL"} {
        copy_wire $source $net
      }
    }
    odb::dbDatabase_destroy $routed
    set copied 1
    set items {}
    write_db $::env(OBJECTS_DIR)/eco1_check.odb
    set boxes $::env(OBJECTS_DIR)/eco1_check_$round.boxes
    set box_count [check_boxes $block $pending $boxes]
    set start_items {}
    foreach item [check_block $::env(ECO1_DB) start_$round $boxes] {
      dict set start_items [lindex $item 0] 1
    }
    set seen {}
    foreach item [check_block $::env(OBJECTS_DIR)/eco1_check.odb check_$round $boxes] {
      if {![dict exists $start_items [lindex $item 0]] && ![dict exists $seen [lindex $item 0]]} {
        dict set seen [lindex $item 0] 1
        lappend items $item
      }
    }
    note "routing round $round: the checker read $box_count boxes around the [llength $pending] nets copied back,\
      which hold [dict size $start_items] findings of the start's own"
    set violations [llength $items]
    set where "the checker"
    if {$violations == 0} {
      break
    }
  }

  # After a clean scratch route the wires stay, and only the nets near the
  # checker's findings are routed again. After a scratch route that left
  # violations, the same round runs again with the nets near them added.
  set added {}
  set boxes {}
  foreach item $items {
    set names [lindex $item 1]
    # A scratch route that cannot keep a net clear of a keep-out, where the
    # net's pin lies next to it, drops that keep-out and frees the nets of
    # the finding that made it, the fixed neighbour too.
    if {!$copied && [lindex $item 2] &&
        [regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [lindex $item 0] -> x1 y1 x2 y2 layer]} {
      set kept {}
      foreach keepout $keepouts {
        lassign $keepout klayer kx1 ky1 kx2 ky2 knames
        if {$klayer eq $layer && $kx1 <= $x2 + 0.001 && $kx2 >= $x1 - 0.001 && $ky1 <= $y2 + 0.001 && $ky2 >= $y1 - 0.001} {
          foreach name $knames {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && $name ni $added && $name ni $pending} {
              lappend added $name
            }
          }
          incr dropped
        } else {
          lappend kept $keepout
        }
      }
      set keepouts $kept
      continue
    }
    # With keep-outs, a checker finding against a held net sends only the
    # ECO's own nets that it names into the next round, with an obstruction
    # over the finding's box, grown by ECO1_ROUTE_KEEPOUT, on its layer.
    set own {}
    if {$copied && $::env(ECO1_ROUTE_KEEPOUT) > 0} {
      foreach name $names {
        if {$name in $route_names} {
          lappend own $name
        }
      }
    }
    if {[llength $own] && [regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [lindex $item 0] \
          -> x1 y1 x2 y2 layer]} {
      set grow $::env(ECO1_ROUTE_KEEPOUT)
      lappend keepouts [list $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}] $names]
      foreach name $own {
        if {$name ni $added} {
          lappend added $name
        }
      }
      continue
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $name ni $added && !($name in $pending && !$copied)} {
        lappend added $name
      }
    }
    if {[regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [lindex $item 0] -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  set named [llength $added]
  set keepout_file [open $::env(OBJECTS_DIR)/eco1_keepouts.txt w]
  puts -nonewline $keepout_file [join [concat [lmap keepout $keepouts {lrange $keepout 0 4}] {{}}] \n]
  close $keepout_file
  # A clock net is freed only where a finding names it, so that the tree's
  # wires move no more than they must.
  foreach name [nets_near $block $boxes $::env(ECO1_ROUTE_MARGIN)] {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      continue
    }
    if {$name ni $added && !($name in $pending && !$copied)} {
      lappend added $name
    }
  }
  note "routing round $round: [llength $keepouts] keep-outs so far, $dropped dropped"
  note "routing round $round: $violations violations from $where, $named nets that they name\
    and [expr {[llength $added] - $named}] more within $::env(ECO1_ROUTE_MARGIN) um of them routed again:\
    [join $added { }]"
  if {![llength $added]} {
    break
  }
  foreach name $added {
    if {$name ni $route_names} {
      lappend neighbours $name
      lappend route_names $name
    }
  }
  if {$copied} {
    destroy_wires $block $added
    set pending $added
    set open_def $::env(OBJECTS_DIR)/eco1_open_[expr {$round + 1}].def
    write_def $open_def
  } else {
    lappend pending {*}$added
  }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco1_antennas.log]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# After
extract $::env(RESULTS_DIR)/6_1_fill.odb eco1_after
set after [slacks]
lassign [endpoint_slacks $endpoints] setup hold
note "new paths after routing: setup $setup ps, hold $hold ps (both corners)"

# Changes by kind
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "FILLER*" $name] || [string match "TAPCELL*" $name]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    dict incr added $master
  } elseif {[lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed_kinds {}
foreach name $removed_cells {
  dict incr removed_kinds [lindex [dict get $start_cells $name] 0]
}
proc by_kind {kinds} {
  return [join [lmap {master count} $kinds {list $count $master}] {, }]
}
note "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([by_kind $added])"
note "cells removed: [llength $removed_cells] ([by_kind $removed_kinds])"
note "nets emptied and removed: [llength $emptied]"
note "cells moved: [llength $moved]"
note "nets with changed pins, routed again: [llength $reroute]"
note "nets beside them routed again: [llength $neighbours]"
note "detailed routing violations: $violations"
note "antenna violations: $antennas"
note [format "%-12s %10s %10s" "slack (ps)" before after]
foreach corner $::env(CORNERS) {
  foreach side {max min} check {setup hold} {
    note [format "%-12s %10s %10s" "$check $corner" \
      [dict get $before $corner $side] [dict get $after $corner $side]]
  }
}

set report [open $::env(REPORTS_DIR)/6_eco1.rpt w]
puts $report [join $::notes \n]
close $report

if {[llength $moved]} {
  utl::error FLW 983 "ECO1: [llength $moved] start cells moved, for example [lindex $moved 0]."
}
if {![design_is_routed]} {
  utl::error FLW 984 "ECO1: nets are left without wires."
}
if {$violations > 0} {
  utl::error FLW 989 "ECO1: detailed routing left $violations violations, see $::env(REPORTS_DIR)/6_eco1_drc.rpt."
}
