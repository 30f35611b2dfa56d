# Floorplan check: a placed or routed database and the flow's settings against the floorplan targets

set utilization_target 53.0
set utilization_tolerance 0.5
set aspect_target 1.2
set aspect_tolerance 0.005
set top_signal_layer M7
set slvt_limit 25.0

source [file join [file dirname [info script]] check_setup.tcl]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Inside the flow (make run) the databases default to the flow's results.
if {[info exists ::env(RESULTS_DIR)]} {
  foreach {name file} {FLOORPLAN_DB 3_3_place_gp.odb FLOORPLAN_SYNTH_DB 1_synth.odb} {
    if {![info exists ::env($name)]} {
      set ::env($name) $::env(RESULTS_DIR)/$file
    }
  }
}
if {![info exists ::env(FLOORPLAN_REFERENCE)]} {
  set ::env(FLOORPLAN_REFERENCE) [file normalize [file join [file dirname [info script]] .. runs reference release_1.2_macros.tsv]]
}
require_files {FLOORPLAN_DB FLOORPLAN_SYNTH_DB FLOORPLAN_REFERENCE} "Floorplan check"
read_block $::env(FLOORPLAN_DB)

# Moved strip
# FLOORPLAN_BAD_STRIP=1 moves the westmost M7 obstruction one M7 pitch east,
# in memory only, for the run that shows the reference verdict failing.
if {[info exists ::env(FLOORPLAN_BAD_STRIP)] && [string is true -strict $::env(FLOORPLAN_BAD_STRIP)]} {
  set m7 [$tech findLayer M7]
  set west ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && ($west eq "" || [$box xMin] < [[$west getBBox] xMin])} {
      set west $obstruction
    }
  }
  if {$west eq ""} {
    puts "FAIL setup: FLOORPLAN_BAD_STRIP is set, but the database has no M7 obstruction to move"
    puts "Floorplan check: FAIL"
    exit 1
  }
  set box [$west getBBox]
  set moved [list [expr {[$box xMin] + [$m7 getPitchX]}] [$box yMin] [expr {[$box xMax] + [$m7 getPitchX]}] [$box yMax]]
  odb::dbObstruction_destroy $west
  odb::dbObstruction_create $block $m7 {*}$moved
  puts [format "NOTE M7 obstruction moved east by %.3f um to x = %.3f um, as FLOORPLAN_BAD_STRIP asks" \
    [expr {[$m7 getPitchX] / double($dbu)}] [expr {[lindex $moved 0] / double($dbu)}]]
}

set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Flow settings
set settings {
  MAX_ROUTING_LAYER M7
  PDN_TCL flow/floorplan/pdn.tcl
}
foreach {name wanted} $settings {
  if {![info exists ::env($name)]} {
    verdict "setting $name" 0 "not set in the flow"
  } else {
    verdict "setting $name" [string match "*$wanted" $::env($name)] "$::env($name) (wanted $wanted)"
  }
}
set floorplan_hook ""
foreach name {FOOTPRINT_TCL POST_FLOORPLAN_TCL} {
  if {[info exists ::env($name)] && [string match "*flow/floorplan/floorplan.tcl" $::env($name)]} {
    set floorplan_hook $name
  }
}
verdict "setting floorplan hook" [expr {$floorplan_hook ne ""}] \
  "flow/floorplan/floorplan.tcl [expr {$floorplan_hook ne "" ? "is $floorplan_hook" : "is neither FOOTPRINT_TCL nor POST_FLOORPLAN_TCL"}]"
foreach {name wanted} [list CORE_UTILIZATION $utilization_target CORE_ASPECT_RATIO $aspect_target] {
  if {[info exists ::env($name)]} {
    verdict "setting $name" [expr {abs($::env($name) - $wanted) < 1e-6}] "$::env($name) (wanted $wanted)"
  }
}

# Outline
# The die and core were fixed at the RTL freeze and must match to the
# database unit. FLOORPLAN_DIE (width and height in um) stands in for the
# frozen die only in the run that shows this verdict failing.
set wanted_die {168.480 202.230}
set wanted_core {1.080 1.080 167.400 201.150}
if {[info exists ::env(FLOORPLAN_DIE)]} {
  set wanted_die $::env(FLOORPLAN_DIE)
  if {[llength $wanted_die] != 2 || ![string is double -strict [lindex $wanted_die 0]] ||
      ![string is double -strict [lindex $wanted_die 1]]} {
    puts "FAIL setup: FLOORPLAN_DIE must give a width and a height in um, not '$wanted_die'"
    puts "Floorplan check: FAIL"
    exit 1
  }
  puts "NOTE outline: the die is judged against FLOORPLAN_DIE ($wanted_die um), not the frozen die"
}

proc box_text {box dbu} {
  lassign $box xlo ylo xhi yhi
  return [format "(%.3f, %.3f) to (%.3f, %.3f) um" \
    [expr {$xlo / double($dbu)}] [expr {$ylo / double($dbu)}] [expr {$xhi / double($dbu)}] [expr {$yhi / double($dbu)}]]
}

set wanted_die_box [list 0 0 [expr {round([lindex $wanted_die 0] * $dbu)}] [expr {round([lindex $wanted_die 1] * $dbu)}]]
set wanted_core_box {}
foreach value $wanted_core {
  lappend wanted_core_box [expr {round($value * $dbu)}]
}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
verdict outline [expr {[[$block getDieAreaPolygon] isRect] && $die_box eq $wanted_die_box}] \
  [format "%.3f x %.3f um die, %s (wanted %.3f x %.3f um from the origin)" \
    $die_width $die_height [box_text $die_box $dbu] {*}$wanted_die]
verdict core [expr {$core_box eq $wanted_core_box}] \
  [format "%.3f x %.3f um, %s (wanted %s)" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [box_text $core_box $dbu] [box_text $wanted_core_box $dbu]]
set aspect [expr {$die_height / $die_width}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "height / width = %.4f (target %.1f, taller than wide)" $aspect $aspect_target]

# Starting utilization
# The synthesized netlist's cells and the macros over the placed core.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(FLOORPLAN_SYNTH_DB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $synth_area / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% of the core (target %.0f%%)" $utilization $utilization_target]

# Utilization now
# Repair and the clock tree add cells, so a later database lies above the
# starting target. Its cells must still fit within the placement density over
# the rows, which stop at the macro halos. Fill and decap cells only take up
# the space that is left and are not counted.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![info exists ::env(PLACE_DENSITY)] || $row_area == 0} {
  verdict "utilization now" 0 "PLACE_DENSITY is not set or the block has no rows"
} else {
  set density [expr {$cell_area / $row_area}]
  verdict "utilization now" [expr {$density <= $::env(PLACE_DENSITY)}] \
    [format "%.2f%% of the core with the macros, cells over the rows %.3f (at most PLACE_DENSITY %s)" \
      [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $density $::env(PLACE_DENSITY)]
}

# Threshold voltages
# The share counts standard cells by their master's name (_SL for SLVT).
# Fill, decap, taps and macros are left out. A cell of no known flavour
# fails the check.
set vt_counts [dict create L 0 R 0 SL 0]
set unknown_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr vt_counts $flavour
  } else {
    lappend unknown_vt [$master getName]
  }
}
set vt_cells [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
set slvt_share [expr {$vt_cells > 0 ? 100.0 * [dict get $vt_counts SL] / $vt_cells : 100.0}]
verdict "SLVT share" [expr {$vt_cells > 0 && $slvt_share <= $slvt_limit && [llength $unknown_vt] == 0}] \
  [format "%d of %d standard cells (%.1f%%, at most %.0f%%), LVT %d, RVT %d%s" \
    [dict get $vt_counts SL] $vt_cells $slvt_share $slvt_limit [dict get $vt_counts L] [dict get $vt_counts R] \
    [expr {[llength $unknown_vt] > 0 ? ", [llength $unknown_vt] of no known flavour ([join [lrange [lsort -unique $unknown_vt] 0 4] {, }])" : ""}]]

# Macros
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^u_src_buf\W*(\d+)\W} $name -> index]} {
    dict set macros src$index $inst
  } elseif {[regexp {^u_dst_buf\W*(\d+)\W} $name -> index]} {
    dict set macros dst$index $inst
  } elseif {[regexp {^u_hdr_(src|dst|out)\W} $name -> fifo]} {
    dict set macros hdr_$fifo $inst
  } else {
    verdict "macro $name" 0 "not part of the floorplan"
  }
}
set orientations {
  src0 R180 src2 MY src1 MX src3 R0 dst0 MX dst1 R0 hdr_dst R180 hdr_src MY hdr_out R0
}
set roles_found 1
foreach {role orientation} $orientations {
  if {![dict exists $macros $role]} {
    verdict "macro $role" 0 "missing"
    set roles_found 0
    continue
  }
  set inst [dict get $macros $role]
  verdict "orientation $role" [expr {[$inst getOrient] eq $orientation}] \
    "[plain_name $inst] is [$inst getOrient] (wanted $orientation)"
}

if {$roles_found} {
  set box [dict create]
  foreach role [dict keys $macros] {
    dict set box $role [[dict get $macros $role] getBBox]
  }
  proc left {boxes role} { return [[dict get $boxes $role] xMin] }
  proc bottom {boxes role} { return [[dict get $boxes $role] yMin] }
  verdict "macro columns" [expr {
    [left $box hdr_src] < [left $box src0] && [left $box src0] < [left $box src1] &&
    [left $box src1] < [left $box dst0] && [left $box dst0] < [left $box hdr_out] &&
    [left $box src0] == [left $box src2] && [left $box src1] == [left $box src3] &&
    [left $box dst0] == [left $box dst1] && [left $box hdr_src] == [left $box hdr_dst]}] \
    "header RAMs, column A (even banks), column B (odd banks), column C (destination), output header RAM from west to east"
  verdict "macro rows" [expr {
    [bottom $box src0] == [bottom $box src1] && [bottom $box src1] == [bottom $box dst0] &&
    [bottom $box src2] == [bottom $box src3] && [bottom $box src3] == [bottom $box dst1] &&
    [bottom $box src2] > [bottom $box src0] && [bottom $box hdr_src] > [bottom $box hdr_dst]}] \
    "page 0 level in the lower row, page 1 level in the upper row"
}

# Every macro inside the core, on the manufacturing grid, with its signal
# pins on the tracks of their layer.
set grid [expr {round([$tech getManufacturingGrid])}]
foreach role [lsort [dict keys $macros]] {
  set inst [dict get $macros $role]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        set layer [$pin_box getTechLayer]
        set track_grid [$block findTrackGrid $layer]
        if {$track_grid eq "NULL"} {
          incr off_track
          continue
        }
        set pin_rect [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$pin_rect yMin] + [$pin_rect yMax]) / 2}]
          set tracks [$track_grid getGridY]
        } else {
          set centre [expr {([$pin_rect xMin] + [$pin_rect xMax]) / 2}]
          set tracks [$track_grid getGridX]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
          incr off_track
        }
      }
    }
  }
  verdict "placement $role" [expr {$inside && $on_grid && $off_track == 0}] \
    [format "(%.3f, %.3f), inside the core %s, on the %.3f um grid %s, %d pins off track" \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {$inside ? "yes" : "no"}] [expr {$grid / double($dbu)}] \
      [expr {$on_grid ? "yes" : "no"}] $off_track]
}

# Keep-outs
# Rows stop at the halo around every macro, and no cell lies in a halo.
set halo_x 2.0
set halo_y 2.0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set halo_x $::env(MACRO_ROWS_HALO_X)
}
if {[info exists ::env(MACRO_ROWS_HALO_Y)]} {
  set halo_y $::env(MACRO_ROWS_HALO_Y)
}
set keep_outs {}
foreach role [dict keys $macros] {
  set box [[dict get $macros $role] getBBox]
  lappend keep_outs [list $role \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
proc overlaps {box keep_out} {
  lassign $keep_out role xlo ylo xhi yhi
  return [expr {[$box xMin] < $xhi && [$box xMax] > $xlo && [$box yMin] < $yhi && [$box yMax] > $ylo}]
}
set rows_in_halo 0
foreach row [$block getRows] {
  foreach keep_out $keep_outs {
    if {[overlaps [$row getBBox] $keep_out]} {
      incr rows_in_halo
    }
  }
}
set site [[lindex [$block getRows] 0] getSite]
set legalized 1
set cells_in_halo 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0} {
    set legalized 0
  }
  foreach keep_out $keep_outs {
    if {[overlaps [$inst getBBox] $keep_out]} {
      incr cells_in_halo
      set example " (for example [plain_name $inst] by [lindex $keep_out 0])"
    }
  }
}
set macros_apart 1
foreach first $keep_outs {
  foreach second $keep_outs {
    if {[lindex $first 0] ne [lindex $second 0] &&
        [overlaps [[dict get $macros [lindex $first 0]] getBBox] $second]} {
      set macros_apart 0
    }
  }
}
set uncovered 0
foreach keep_out $keep_outs {
  lassign $keep_out role xlo ylo xhi yhi
  set xlo [expr {max($xlo, [$core xMin])}]
  set ylo [expr {max($ylo, [$core yMin])}]
  set xhi [expr {min($xhi, [$core xMax])}]
  set yhi [expr {min($yhi, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $xlo && [$box yMin] <= $ylo && [$box xMax] >= $xhi && [$box yMax] >= $yhi} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}

# Global placement is not legal yet and may still reach into a halo, where
# legalization finds no row. Cells are judged once the database is legalized.
if {$legalized} {
  set cell_note "$cells_in_halo cells inside a halo$example"
  set cells_ok [expr {$cells_in_halo == 0}]
} else {
  set cell_note "cells not judged before legalization ($cells_in_halo reach into a halo$example)"
  set cells_ok 1
}
verdict keep-outs [expr {$rows_in_halo == 0 && $uncovered == 0 && $cells_ok && $macros_apart}] \
  "halo $halo_x x $halo_y um: $rows_in_halo row segments inside a halo, $uncovered halos without a placement blockage, $cell_note, macros [expr {$macros_apart ? "clear of" : "inside"}] each other's halos"

# Pins
set sides {
  {^(src|srch|dst|dsth)_} west  M4
  {^(out|outh)_}          east  M4
  {^(reg_|clk$|cfg_clk$|rst_n$|cfg_rst_n$|scan_)} north M5
}
set wrong {}
set placed_ports 0
set orders [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted_side wanted_layer} $sides {
    if {[regexp $pattern $name]} {
      set side $wanted_side
      set layer $wanted_layer
      break
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    lappend wrong "$name has no side or [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set pin_box [lindex $boxes 0]
  set pin_layer [[$pin_box getTechLayer] getName]
  switch $side {
    west  { set on_edge [expr {[$pin_box xMin] == [$die xMin]}] }
    east  { set on_edge [expr {[$pin_box xMax] == [$die xMax]}] }
    north { set on_edge [expr {[$pin_box yMax] == [$die yMax]}] }
  }
  if {!$on_edge || $pin_layer ne $layer} {
    lappend wrong "$name is on $pin_layer at ([expr {[$pin_box xMin] / double($dbu)}], [expr {[$pin_box yMin] / double($dbu)}]), wanted $layer on the $side edge"
    continue
  }
  incr placed_ports
  if {[regexp {^(.*_tdata|reg_addr|reg_wdata|reg_rdata|scan_in|scan_out)\[(\d+)\]$} $name -> bus bit]} {
    set position [expr {$side eq "north" ? [$pin_box xMin] : [$pin_box yMin]}]
    dict lappend orders $bus [list $bit $position]
  }
}
verdict "pin sides" [expr {[llength $wrong] == 0}] \
  "$placed_ports ports on their edge and layer[expr {[llength $wrong] > 0 ? ", [llength $wrong] not: [join [lrange $wrong 0 4] {; }]" : ""}]"
set unordered {}
dict for {bus bits} $orders {
  set positions {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend positions [lindex $entry 1]
  }
  if {$positions ne [lsort -integer $positions]} {
    lappend unordered $bus
  }
}
verdict "pin order" [expr {[llength $unordered] == 0}] \
  "[dict size $orders] buses with their bits in order along the edge[expr {[llength $unordered] > 0 ? ", out of order: [join $unordered {, }]" : ""}]"

# Routing layers
# Signal pins and wires stay on M7 and below, supplies may use M8 and M9.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set high 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
          set high 1
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode <= 7 && [$decoder getLayer] ne "NULL" &&
          [[$decoder getLayer] getRoutingLevel] > $top_level} {
        set high 1
      }
    }
  }
  if {$high} {
    lappend high_nets [plain_name $net]
  }
}
verdict "routing layers" [expr {[llength $high_nets] == 0}] \
  "[llength $high_nets] signal nets with pins or wires above $top_signal_layer[expr {[llength $high_nets] > 0 ? " ([join [lrange $high_nets 0 4] {, }])" : ""}]"

# M7 reservation
# Full-height M7 blockages, one centred on each macro column, each at least a
# ninth of the die width, together at least a third of the M7 tracks. No M7
# supply shape and no via to or from M7 may stand inside them.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [$m7 getPitchX]
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend strips [list [$box xMin] [$box xMax]]
  }
}
set reserved 0
set strip_notes {}
set strips_ok [expr {[llength $strips] == 3}]
foreach strip [lsort -integer -index 0 $strips] role {src0 src1 dst0} {
  if {$strip eq "" || ![dict exists $macros $role]} {
    set strips_ok 0
    continue
  }
  lassign $strip xlo xhi
  set count 0
  foreach track $m7_tracks {
    if {$track >= $xlo && $track <= $xhi} {
      incr count
    }
  }
  incr reserved $count
  set macro_box [[dict get $macros $role] getBBox]
  set offset [expr {abs(($xlo + $xhi) / 2.0 - ([$macro_box xMin] + [$macro_box xMax]) / 2.0)}]
  if {$count * $m7_pitch < [$die dx] / 9.0 || $offset > $m7_pitch} {
    set strips_ok 0
  }
  lappend strip_notes [format "%d tracks (%.3f um) off %s's centre by %.3f um" \
    $count [expr {$count * $m7_pitch / double($dbu)}] $role [expr {$offset / $dbu}]]
}
set share [expr {double($reserved) / [llength $m7_tracks]}]
verdict "M7 reservation" [expr {$strips_ok && $share >= 1.0 / 3.0}] \
  [format "%d of %d tracks (%.1f%%), strips of %s against a ninth of the die width (%.3f um)" \
    $reserved [llength $m7_tracks] [expr {100 * $share}] [join $strip_notes ", "] [expr {$die_width / 9.0}]]

set stacks_in_strips 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set touches_m7 [expr {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
      } else {
        set touches_m7 [expr {[[$shape getTechLayer] getName] eq "M7"}]
      }
      if {!$touches_m7} {
        continue
      }
      foreach strip $strips {
        if {[$shape xMax] > [lindex $strip 0] && [$shape xMin] < [lindex $strip 1]} {
          incr stacks_in_strips
        }
      }
    }
  }
}

# Signal wires and vias on M7 inside the strips, once the block is routed
set routed_nets 0
set wires_in_strips 0
set strip_nets {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set inside 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set touches_m7 [expr {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
      } else {
        set touches_m7 [expr {[[$shape getTechLayer] getName] eq "M7"}]
      }
      if {!$touches_m7} {
        continue
      }
      foreach strip $strips {
        if {[$shape xMax] > [lindex $strip 0] && [$shape xMin] < [lindex $strip 1]} {
          incr inside
        }
      }
    }
  }
  if {$inside > 0} {
    incr wires_in_strips $inside
    lappend strip_nets [plain_name $net]
  }
}
if {$routed_nets == 0} {
  set signal_note "no signal net routed yet"
} else {
  set signal_note "$wires_in_strips signal wires or vias on M7 inside the strips in [llength $strip_nets] of $routed_nets routed nets[expr {[llength $strip_nets] > 0 ? " ([join [lrange $strip_nets 0 4] {, }])" : ""}]"
}
verdict "M7 strips clear" [expr {$stacks_in_strips == 0 && $wires_in_strips == 0}] \
  "$stacks_in_strips supply shapes or vias on M7 inside the strips, $signal_note"

# Release reference
# The top level places the block by its pins and routes its display bus over
# the M7 strips, so every macro and every M7 obstruction must be where the
# reference table (FLOORPLAN_REFERENCE) has it, to the database unit.
set channel [open $::env(FLOORPLAN_REFERENCE)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set reference_macros [dict create]
set reference_strips [dict create]
set unparsed {}
if {![string match "# Written by *" [lindex $lines 0]] ||
    [lindex $lines 1] ne [join {kind name master layer orientation xlo_um ylo_um xhi_um yhi_um} \t]} {
  lappend unparsed "its first two lines are not the generator's comment and the header"
}
foreach line [lrange $lines 2 end] {
  set fields [split $line \t]
  lassign $fields kind name master layer orientation
  set box {}
  foreach value [lrange $fields 5 end] {
    if {[string is double -strict $value]} {
      lappend box [expr {round($value * $dbu)}]
    }
  }
  if {[llength $fields] != 9 || [llength $box] != 4} {
    lappend unparsed "'$line'"
  } elseif {$kind eq "macro"} {
    dict set reference_macros $name [list $master $orientation $box]
  } elseif {$kind eq "strip" && $layer eq "M7"} {
    dict set reference_strips $name $box
  } else {
    lappend unparsed "'$line'"
  }
}
set reference_read [expr {[llength $unparsed] == 0 && [dict size $reference_macros] > 0 && [dict size $reference_strips] > 0}]
verdict "reference table" $reference_read \
  "[dict size $reference_macros] macros and [dict size $reference_strips] M7 strips read from [file tail $::env(FLOORPLAN_REFERENCE)][expr {[llength $unparsed] > 0 ? ", not read: [join [lrange $unparsed 0 2] {; }]" : ""}]"

proc macro_text {master orientation box dbu} {
  return [format "%s %s at (%.3f, %.3f) um" $master $orientation \
    [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]]
}

if {$reference_read} {
  set placed_macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set placed_macros [plain_name $inst] $inst
    }
  }
  dict for {name wanted} $reference_macros {
    set wanted_text [macro_text {*}$wanted $dbu]
    if {![dict exists $placed_macros $name]} {
      verdict "reference macro $name" 0 "not in the database, reference $wanted_text"
      continue
    }
    set inst [dict get $placed_macros $name]
    set box [$inst getBBox]
    set found [list [[$inst getMaster] getName] [$inst getOrient] \
      [list {*}[$inst getLocation] [$box xMax] [$box yMax]]]
    verdict "reference macro $name" [expr {$found eq $wanted}] \
      "[macro_text {*}$found $dbu][expr {$found eq $wanted ? " as in the reference" : ", reference $wanted_text"}]"
  }
  set unknown {}
  foreach name [lsort [dict keys $placed_macros]] {
    if {![dict exists $reference_macros $name]} {
      lappend unknown $name
    }
  }
  verdict "reference macros" [expr {[llength $unknown] == 0}] \
    "[dict size $placed_macros] macros in the database, [dict size $reference_macros] in the reference[expr {[llength $unknown] > 0 ? ", not in the reference: [join $unknown {, }]" : ""}]"

  set m7_boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend m7_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set m7_boxes [lsort -integer -index 0 $m7_boxes]
  set claimed {}
  dict for {name wanted} $reference_strips {
    lassign $wanted xlo ylo xhi yhi
    set near {}
    foreach box $m7_boxes {
      if {$box eq $wanted} {
        set near [list $box]
        break
      }
      if {[lindex $box 0] < $xhi && [lindex $box 2] > $xlo && [lindex $box 1] < $yhi && [lindex $box 3] > $ylo} {
        lappend near $box
      }
    }
    lappend claimed {*}$near
    set near_text [join [lmap box $near {box_text $box $dbu}] {, }]
    if {$near eq [list $wanted]} {
      verdict "reference strip $name" 1 "M7 obstruction [box_text $wanted $dbu] as in the reference"
    } else {
      verdict "reference strip $name" 0 \
        "[expr {$near_text eq "" ? "no M7 obstruction over it" : "M7 obstruction $near_text"}], reference [box_text $wanted $dbu]"
    }
  }
  set stray {}
  foreach box $m7_boxes {
    if {$box ni $claimed} {
      lappend stray [box_text $box $dbu]
    }
  }
  verdict "reference M7 obstructions" [expr {[llength $m7_boxes] == [dict size $reference_strips] && [llength $stray] == 0}] \
    "[llength $m7_boxes] in the database, [dict size $reference_strips] in the reference[expr {[llength $stray] > 0 ? ", over no reference strip: [join $stray {, }]" : ""}]"
}

# Scan chains
# Each chain from scan_in[k] to scan_out[k] must stay in one clock domain. A
# chain is followed through the scan flops' SI and QN (or Q) pins, across
# buffers and inverters that the flow may have put between them.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return "[plain_name $inst]"
    }
    set iterm $next
  }
  return "too deep"
}

proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list end [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return [list lost ""]
}

set chains 0
set unstitched {}
set chain_notes {}
set chains_ok 1
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set step [next_in_chain [$bterm getNet]]
  if {[lindex $step 0] ne "flop"} {
    lappend unstitched [$bterm getName]
    continue
  }
  incr chains
  set domains [dict create]
  set length 0
  while {[lindex $step 0] eq "flop" && $length < 100000} {
    set flop [lindex $step 1]
    incr length
    dict incr domains [clock_source [$flop findITerm CLK]]
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    }
    set step [next_in_chain [$output getNet]]
  }
  set ending [expr {[lindex $step 0] eq "end" ? "ends at [lindex $step 1]" : "is broken after $length flops"}]
  if {[dict size $domains] != 1 || [lindex $step 0] ne "end"} {
    set chains_ok 0
  }
  lappend chain_notes "chain $index: $length flops on [join [dict keys $domains] {, }], $ending"
}

# A chain counts from its scan_in port. When no port reaches a scan flop,
# the chains are not stitched yet; once one does, every port must.
if {$chains == 0} {
  if {[info exists ::env(FLOORPLAN_SCAN)] && $::env(FLOORPLAN_SCAN)} {
    verdict "scan chains" 0 "no scan_in port drives a scan flop, although the scan step has run"
  } else {
    puts "NOTE scan chains: not stitched in this database, so not judged"
  }
} else {
  if {[llength $unstitched] > 0} {
    set chains_ok 0
    lappend chain_notes "[join $unstitched {, }] reach no scan flop"
  }
  verdict "scan chains" $chains_ok "$chains chains: [join $chain_notes {; }]"
}

if {$failures > 0} {
  puts "Floorplan check: FAIL ($failures)"
  exit 1
}
puts "Floorplan check: PASS"
