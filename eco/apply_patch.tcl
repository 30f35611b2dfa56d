# An ECO's edit table on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(PATCH_DB)
set ::eco_dir [file dirname [file normalize [info script]]]
set ::stem $::env(PATCH_NAME)
source $::eco_dir/copy_wires.tcl

# The database carries the cut resistances that flow/rc.tcl scales for the
# parasitic estimate. The extraction at the end needs the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::notes {}
proc note {line} {
  puts "$::stem: $line"
  lappend ::notes $line
}

proc counted {count items} {
  return [expr {[llength $items] ? "$count ([join $items {, }])" : $count}]
}

# Edit table
# A table without new cells is a metal-only change: no cell is placed or
# repaired, and the fill stays as it is.
set edits {}
set patch [open $::env(PATCH_TABLE)]
while {[gets $patch line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend edits [split $line \t]
  }
}
close $patch
set metal_only 1
foreach edit $edits {
  if {[lindex $edit 0] eq "inst"} {
    set metal_only 0
  }
}

# Extraction
# The extractor reorders the wires of the database that it reads, so it runs
# in a session of its own, on a copy written after the platform's cut
# resistances were set. The kit's rules hold one model, read for both corners.
proc extract {database name} {
  set spef $::env(OBJECTS_DIR)/$name.spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PATCH_EXTRACT) >& $::env(LOG_DIR)/6_$name.log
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

write_db $::env(OBJECTS_DIR)/${stem}_before.odb
extract $::env(OBJECTS_DIR)/${stem}_before.odb ${stem}_before
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set before [slacks]

# Start state
if {!$metal_only} {
  remove_fillers
}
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

set start_dont_touch {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend start_dont_touch $net
  }
}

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
  set file $::env(REPORTS_DIR)/6_${::stem}_$name.rpt
  exec env CHECK_DB=$database CHECK_REPORT=$file CHECK_BOXES=$boxes \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_dir/check_routing.tcl >& $::env(LOG_DIR)/6_${::stem}_$name.log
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

# Edits
# New nets and cells, pins to connect and disconnect, and removed cells. New
# cells start where the table places them.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "$::stem: net $name is not in the database."
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "$::stem: instance $name is not in the database."
  }
  return $inst
}

proc find_iterm {block name pin} {
  set iterm [[find_inst $block $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 979 "$::stem: instance $name has no pin $pin."
  }
  return $iterm
}

# Database calls refuse to change the connections of a dont_touch cell or
# net, which the revision ties and spare groups are. The flags of the cells
# and nets that the table names are cleared for the edits and set again
# after them.
set held_insts {}
set held_nets {}
foreach edit $edits {
  lassign $edit kind name pin net
  if {$kind ni {connect disconnect remove} || [set inst [$block findInst $name]] eq "NULL"} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    lappend held_insts $name
    $inst setDoNotTouch 0
  }
  set nets {}
  if {$kind eq "connect"} {
    lappend nets [$block findNet $net]
  }
  if {$kind ne "remove" && [set iterm [$inst findITerm $pin]] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  foreach net $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend held_nets [$net getName]
      $net setDoNotTouch 0
    }
  }
}

set new_cells {}
set removed_cells {}
set endpoint_names {}
foreach edit $edits {
  switch [lindex $edit 0] {
    net {
      odb::dbNet_create $block [lindex $edit 1]
    }
    inst {
      lassign $edit - name master x y
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
    connect {
      lassign $edit - name pin net
      [find_iterm $block $name $pin] connect [find_net $block $net]
      if {$pin in {D SI}} {
        lappend endpoint_names $name
      }
    }
    disconnect {
      lassign $edit - name pin
      [find_iterm $block $name $pin] disconnect
    }
    remove {
      set name [lindex $edit 1]
      odb::dbInst_destroy [find_inst $block $name]
      lappend removed_cells $name
    }
    default {
      utl::error FLW 982 "$::stem: unknown edit '[join $edit \t]'."
    }
  }
}

proc destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Nets that the edits left without any pin
set emptied {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 &&
      [dict exists $start_nets $name] && [llength [dict get $start_nets $name]]} {
    lappend emptied $name
    odb::dbNet_destroy $net
  }
}
foreach name [lsort -unique $held_insts] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name [lsort -unique $held_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
global_connect

# Timing of the new paths
# Nets that the patch made or changed have no extracted parasitics until
# they are routed, which makes their data early: the hold estimate is on the
# safe side.
proc changed_nets {block start_nets} {
  set found {}
  dict for {name pins} [connections $block] {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
      lappend found $name
    }
  }
  return $found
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

# Endpoints of the new paths: the changed and new registers, and the
# register after the new ones in the scan chain
set endpoints [new_endpoints $block [lsort -unique $endpoint_names]]
if {[llength $endpoints]} {
  lassign [endpoint_slacks $endpoints] setup hold
  note "new paths before repair: setup $setup ps, hold $hold ps ([llength $endpoints] register pins)"
  report_checks -path_delay min -to $endpoints -group_path_count 3 -format full_clock_expanded
}

# Placement and hold repair
# Every start cell is locked, so that only the new cells move into free
# sites. Repair may buffer only the nets that the patch made or changed, so
# no start path changes.
if {$metal_only} {
  note "metal only: no cell placed or repaired, fill kept"
} else {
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

  set changed [changed_nets $block $start_nets]
  foreach net [$block getNets] {
    if {[$net getName] ni $changed} {
      $net setDoNotTouch 1
    }
  }
  repair_timing -hold -hold_margin $::env(PATCH_HOLD_MARGIN) -setup_margin 0 -verbose
  if {[llength $endpoints]} {
    lassign [endpoint_slacks $endpoints] setup hold
    note "new paths after repair: setup $setup ps, hold $hold ps"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {$net in $start_dont_touch || [$net getName] in $held_nets}]
  }
}

set reroute [changed_nets $block $start_nets]
destroy_wires $block $reroute
global_route -end_incremental

# Nets whose wires on M1, M2 or the vias between run over a new cell, which
# the cell's pins and obstructions would short
proc nets_over {block cells} {
  set found {}
  if {![llength $cells]} {
    return $found
  }
  set boxes [lmap inst $cells {$inst getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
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
if {!$metal_only} {
  note "nets whose wires run over a new cell, routed again: [counted [llength $covering] $covering]"
}

# Detailed routing of the changed nets
# route_nets.tcl routes them alone in a scratch session, where every other
# net's wires are routing obstructions, and their wires are copied back from
# its database. Once it reports no violation, the router's checker runs on
# the patched block around the nets just copied back, and what it finds
# beyond the start's own findings in the same boxes is new. With
# PATCH_ROUTE_KEEPOUT above 0, the ECO's own nets that a finding names are
# routed again in the next round around an obstruction over the finding, and
# the fixed net stays as it is. A finding that names none of the ECO's nets
# frees the nets that it names, and every signal net within
# PATCH_ROUTE_MARGIN of it. Six rounds at most.
write_guides $::env(OBJECTS_DIR)/${stem}.guide
set route_names [concat $reroute $covering]
set neighbours $covering
set pending $route_names
set open_def $::env(OBJECTS_DIR)/${stem}_open_1.def
write_def $open_def
set violations -1
set keepouts {}
set dropped 0
file delete $::env(OBJECTS_DIR)/${stem}_keepouts.txt
for {set round 1} {$round <= 6} {incr round} {
  set listing [open $::env(OBJECTS_DIR)/${stem}_nets.txt w]
  puts $listing [join $pending \n]
  close $listing
  set drc $::env(REPORTS_DIR)/6_${stem}_drc_$round.rpt
  set log $::env(LOG_DIR)/6_${stem}_route_$round.log
  exec env ROUTE_END_ITERATION=$::env(PATCH_ROUTE_ITERATIONS) ROUTE_DEF=$open_def \
    ROUTE_NETS=$::env(OBJECTS_DIR)/${stem}_nets.txt ROUTE_GUIDES=$::env(OBJECTS_DIR)/${stem}.guide \
    ROUTE_DB=$::env(OBJECTS_DIR)/${stem}_routed.odb ROUTE_DRC=$drc ROUTE_KEEPOUTS=$::env(OBJECTS_DIR)/${stem}_keepouts.txt \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_dir/route_nets.tcl >& $log
  set handle [open $log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
  close $handle
  if {![llength $counts]} {
    utl::error FLW 988 "$::stem: the scratch route reported no violation count, see $log."
  }
  set violations [lindex $counts end]
  set copied 0
  if {$violations > 0} {
    set items [drc_items $drc]
    set where "the scratch route"
  } else {
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $::env(OBJECTS_DIR)/${stem}_routed.odb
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
    write_db $::env(OBJECTS_DIR)/${stem}_check.odb
    set boxes $::env(OBJECTS_DIR)/${stem}_check_$round.boxes
    set box_count [check_boxes $block $pending $boxes]
    set start_items {}
    foreach item [check_block $::env(PATCH_DB) start_$round $boxes] {
      dict set start_items [lindex $item 0] 1
    }
    set seen {}
    foreach item [check_block $::env(OBJECTS_DIR)/${stem}_check.odb check_$round $boxes] {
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
    # over the finding's box, grown by PATCH_ROUTE_KEEPOUT, on its layer.
    set own {}
    if {$copied && $::env(PATCH_ROUTE_KEEPOUT) > 0} {
      foreach name $names {
        if {$name in $route_names} {
          lappend own $name
        }
      }
    }
    if {[llength $own] && [regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [lindex $item 0] \
          -> x1 y1 x2 y2 layer]} {
      set grow $::env(PATCH_ROUTE_KEEPOUT)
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
  set keepout_file [open $::env(OBJECTS_DIR)/${stem}_keepouts.txt w]
  puts -nonewline $keepout_file [join [concat [lmap keepout $keepouts {lrange $keepout 0 4}] {{}}] \n]
  close $keepout_file
  # A clock net is freed only where a finding names it, so that the tree's
  # wires move no more than they must.
  foreach name [nets_near $block $boxes $::env(PATCH_ROUTE_MARGIN)] {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      continue
    }
    if {$name ni $added && !($name in $pending && !$copied)} {
      lappend added $name
    }
  }
  note "routing round $round: [llength $keepouts] keep-outs so far, $dropped dropped"
  note "routing round $round: $violations violations from $where, $named nets that they name\
    and [expr {[llength $added] - $named}] more within $::env(PATCH_ROUTE_MARGIN) um of them routed again:\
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
    set open_def $::env(OBJECTS_DIR)/${stem}_open_[expr {$round + 1}].def
    write_def $open_def
  } else {
    lappend pending {*}$added
  }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_${stem}_antennas.log]

# Fill and supplies
if {!$metal_only} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# After
extract $::env(RESULTS_DIR)/6_1_fill.odb ${stem}_after
set after [slacks]
if {[llength $endpoints]} {
  lassign [endpoint_slacks $endpoints] setup hold
  note "new paths after routing: setup $setup ps, hold $hold ps (both corners)"
}

# Changes by kind
# Fill and taps count only in a metal-only change, where they must not move.
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {!$metal_only && ([string match "FILLER*" $name] || [string match "TAPCELL*" $name])} {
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
  return [counted [tcl::mathop::+ 0 {*}[dict values $kinds]] [lmap {master count} $kinds {list $count $master}]]
}
note "cells added: [by_kind $added]"
note "cells removed: [by_kind $removed_kinds]"
note "nets emptied and removed: [counted [llength $emptied] $emptied]"
note "cells moved: [llength $moved]"
note "nets with changed pins, routed again: [counted [llength $reroute] $reroute]"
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

set report [open $::env(REPORTS_DIR)/6_${stem}.rpt w]
puts $report [join $::notes \n]
close $report

if {[llength $moved]} {
  utl::error FLW 983 "$::stem: [llength $moved] start cells moved, for example [lindex $moved 0]."
}
if {![design_is_routed]} {
  utl::error FLW 984 "$::stem: nets are left without wires."
}
if {$violations > 0} {
  utl::error FLW 989 "$::stem: detailed routing left $violations violations, see the round reports\
    $::env(REPORTS_DIR)/6_${stem}_drc_*.rpt and 6_${stem}_check_*.rpt."
}
