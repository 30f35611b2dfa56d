# Post-route ECO: setup at SS, then hold at FF, on the extracted routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir [file dirname [file normalize [info script]]]

set ::eco_notes {}
proc note {line} {
  puts "ECO: $line"
  lappend ::eco_notes $line
}

# Extraction
# The extractor reorders the wires of the database that it reads, which
# drops some of the router's patches, so it runs in a session of its own on
# a database file. The kit's rules hold a single model, so the one SPEF is
# read for both corners, as sign-off does.
proc extract {database name} {
  set spef $::env(OBJECTS_DIR)/$name.spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_dir/extract.tcl >& $::env(LOG_DIR)/6_$name.log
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

# Instances and connections
proc cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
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

# A change of threshold voltage keeps every pin and metal obstruction where
# it was, so such a cell needs no new wires. The implant obstructions differ.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] {*}[shape $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list - {*}[shape $box]]
    }
  }
  return [lsort $shapes]
}

proc shape {box} {
  set layer [$box getTechLayer]
  return [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Before
# The database read keeps the cut resistances that flow/rc.tcl scales for
# the parasitic estimate, and the extractor reads them. The first extraction
# therefore reads a copy written after the platform's values were set above,
# as the last one reads 6_1_fill.odb.
write_db $::env(OBJECTS_DIR)/eco_before.odb
extract $::env(OBJECTS_DIR)/eco_before.odb eco_before
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set before [slacks]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set antennas_before [check_antennas]

# Slice registers
# They must stay within 2 um of their slots, so setup repair does not resize
# them and the placer does not move them.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set slots [open $::env(ECO_SLOTS)]
gets $slots
set slice_registers {}
while {[gets $slots line] >= 0} {
  set name [lindex [split $line \t] 0]
  if {![dict exists $by_name $name]} {
    utl::error FLW 970 "Slice register $name of $::env(ECO_SLOTS) is not in the database."
  }
  lappend slice_registers [dict get $by_name $name]
}
close $slots
foreach inst $slice_registers {
  $inst setDoNotTouch 1
}

remove_fillers
set cells_before [cells $block]
set nets_before [connections $block]
set routed_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed_before [$net getName] 1
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# Threshold voltage swaps
# repair_timing takes the wires of every net on a cell that it swaps, and
# they would have to be routed again, although a cell of another threshold
# voltage has every pin and metal shape in the same place. The first passes
# for setup and for hold therefore swap cells here, one at a time against the
# incremental timer, so the extraction stays valid and no wire changes. A
# swap is kept when it helps its endpoint most and leaves the other check no
# worse than its own floor.
set vt_order {SL L R}

proc vt_variants {master faster} {
  if {![regexp {^(.+)_(SL|L|R)$} [$master getName] -> base vt]} {
    return {}
  }
  set index [lsearch $::vt_order $vt]
  if {$faster} {
    set flavours [lreverse [lrange $::vt_order 0 [expr {$index - 1}]]]
  } else {
    set flavours [lrange $::vt_order [expr {$index + 1}] end]
  }
  set found {}
  foreach flavour $flavours {
    set name ${base}_$flavour
    set other [[ord::get_db] findMaster $name]
    if {$other ne "NULL" && ![dont_use $name]} {
      lappend found $other
    }
  }
  return $found
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Combinational cells of the worst path into an endpoint, back to the
# register or port that launches it. Path ends are only valid until the
# next timing update, so nothing else is kept.
proc path_cells {pin side} {
  set path_ends [find_timing_paths -path_delay $side -to [list $pin] -group_path_count 1]
  if {![llength $path_ends]} {
    return {}
  }
  set end_inst [$pin instance]
  set cells {}
  foreach path_pin [[[lindex $path_ends 0] path] pins] {
    set inst [$path_pin instance]
    if {$inst eq $end_inst} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isSequential] || [[$db_inst getMaster] isBlock]} {
      break
    }
    if {$db_inst ni $cells && ![$db_inst isDoNotTouch]} {
      lappend cells $db_inst
    }
  }
  return $cells
}

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc vt_pass {side target other_floor} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set faster [expr {$side eq "max"}]
  set swaps 0
  set path_ends [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max $target]
  set pins [lmap path_end $path_ends {[$path_end vertex] pin}]
  foreach pin $pins {
    while {[get_property $pin slack_$side] < $target} {
      set floor [expr {min($other_floor, [worst $other])}]
      set best {}
      set best_slack [expr {[get_property $pin slack_$side] + 0.01}]
      foreach inst [path_cells $pin $side] {
        set master [$inst getMaster]
        foreach variant [vt_variants $master $faster] {
          $inst swapMaster $variant
          set slack [get_property $pin slack_$side]
          if {$slack > $best_slack && [worst $other] >= $floor} {
            set best [list $inst $variant]
            set best_slack $slack
          }
          $inst swapMaster $master
        }
      }
      if {![llength $best]} {
        break
      }
      lassign $best inst variant
      $inst swapMaster $variant
      incr swaps
    }
  }
  return $swaps
}

# Margins
# Setup aims 5 ps above zero, since the nets of moved and new cells are only
# estimated until they are routed and extracted again. Hold aims at the
# flow's margin, but buffers, which need new wires, only go in below the
# hold slack that the block came with, or below zero if that was missed: a
# detailed route of this block takes hours whatever it changes. On release
# 1.3's block, 366 hold buffers to the margin of 15 ps left the router
# stopping on a pin without access point (DRT-1231) three times in about
# 100 minutes, each time on another net.
set setup_margin 5
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_floor 0.0
if {$worst_hold >= 0 && $worst_hold < $hold_margin} {
  set hold_floor [expr {floor($worst_hold * 10) / 10.0}]
} elseif {$worst_hold >= $hold_margin} {
  set hold_floor $hold_margin
}

# Setup at SS
set swaps [vt_pass max $setup_margin $hold_floor]
note "setup: $swaps threshold voltage swaps, setup at slow now [format %.2f [worst max]] ps"
set incremental 0
if {[worst max] < 0} {
  global_route -start_incremental
  set incremental 1
  note "setup still missed after threshold voltage swaps, so repair_timing upsizes cells"
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup -verbose
  if {[worst max] < 0} {
    note "setup still missed after sizing, so repair_timing may insert buffers"
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,buffer,split -verbose
  }
}

# Hold at FF
set swaps [vt_pass min $hold_margin $setup_margin]
note "hold: $swaps threshold voltage swaps, hold at fast now [format %.2f [worst min]] ps"
if {[worst min] < $hold_floor} {
  if {!$incremental} {
    global_route -start_incremental
    set incremental 1
  }
  # Hold repair stops (RSZ-3009) where a load is dont_touch, so the slice
  # registers are released first. It only inserts buffers, and the
  # registers stay locked in placement below.
  foreach inst $slice_registers {
    $inst setDoNotTouch 0
  }
  note "hold below [format %.1f $hold_floor] ps after threshold voltage swaps,\
    so repair_timing inserts buffers"
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_floor -verbose
}
foreach inst $slice_registers {
  $inst setDoNotTouch 0
}

# Changes by kind
set cells_after [cells $block]
set resized {}
set reshaped {}
set inserted {}
set removed {}
set db [ord::get_db]
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend inserted $name
    continue
  }
  set old [lindex [dict get $cells_before $name] 0]
  set new [lindex $entry 0]
  if {$old ne $new} {
    lappend resized $name
    if {[footprint [$db findMaster $old]] ne [footprint [$db findMaster $new]]} {
      lappend reshaped $name
    }
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}
set changed [expr {[llength $resized] + [llength $inserted] + [llength $removed] > 0}]

# Placement
# Unchanged cells are locked while the placer legalizes, so that only new
# and resized cells move.
set moved {}
set largest_move 0.0
if {$changed} {
  set movable {}
  foreach name [concat $resized $inserted] {
    dict set movable $name 1
  }
  foreach inst $slice_registers {
    dict unset movable [$inst getName]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name $resized {
    lassign [dict get $cells_before $name] master x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    if {$x != $new_x || $y != $new_y} {
      lappend moved $name
      set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
      set largest_move [expr {max($largest_move, $distance)}]
    }
  }
}

# Wires to remove
# A net is routed again when its pins changed, or when one of its cells
# moved or took another footprint.
set reroute {}
dict for {name pins} [connections $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [lsort -unique [concat $moved $reshaped]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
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
destroy_wires $block [dict keys $reroute]
if {$incremental} {
  global_route -end_incremental
}

# Repair takes the wires of every net on a cell that it changes, whatever
# the change, so any net that lost its wires is routed again too.
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [dict exists $routed_before [$net getName]]} {
    dict set reroute [$net getName] 1
  }
}

# Detailed routing
# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that was not touched. The wires of the nets that it
# names are removed too and routing starts again.
proc stuck_nets {block output} {
  set found {}
  foreach line [split $output \n] {
    if {[string first DRT-1231 $line] < 0} {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trimright $word .,:]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend found [$net getName]
      }
    }
  }
  return [lsort -unique $found]
}

set stuck {}
set violations 0
if {[dict size $reroute]} {
  set_thread_count $::env(NUM_CORES)
  set route_command [list detailed_route \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable output $route_command} message]
    if {!$failed} {
      break
    }
    set names [stuck_nets $block $output]
    if {$attempt == 3 || [string first DRT-1231 $message] < 0 || [llength $names] == 0} {
      error $message
    }
    note "detailed routing stopped with DRT-1231 on [llength $names] nets,\
      whose wires are removed too: [join $names { }]"
    lappend stuck {*}$names
    destroy_wires $block $names
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {[llength $counts] == 0} {
    utl::error FLW 971 "Detailed routing reported no violation count."
  }
  set violations [lindex $counts end]
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# After
extract $::env(RESULTS_DIR)/6_1_fill.odb eco_after
set after [slacks]
set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]

# Report
if {!$changed} {
  note "no change: repair resized and inserted nothing, so no cell moved,\
    no net was rerouted and the routing is written as it was read"
}
set voltage_only [expr {[llength $resized] - [llength $reshaped]}]
note "cells resized: [llength $resized] ([llength $reshaped] to another footprint,\
  $voltage_only to another threshold voltage only)"
set kinds {}
foreach name $inserted {
  dict incr kinds [lindex [dict get $cells_after $name] 0]
}
set by_master [join [lmap {master count} $kinds {list $count $master}] {, }]
note "buffers inserted: [llength $inserted][expr {[dict size $kinds] ? " ($by_master)" : ""}]"
note "cells removed: [llength $removed]"
note "cells moved: [llength $moved], the farthest by [format %.3f $largest_move] um"
set stuck [lsort -unique $stuck]
note "nets rerouted: [expr {[dict size $reroute] + [llength $stuck]}] ([llength $stuck] of them after DRT-1231)"
note "detailed routing violations: $violations"
note "antenna violations: $antennas_before before, $antennas_after after"
note [format "%-12s %10s %10s" "slack (ps)" before after]
foreach corner $::env(CORNERS) {
  foreach side {max min} check {setup hold} {
    note [format "%-12s %10s %10s" "$check $corner" \
      [dict get $before $corner $side] [dict get $after $corner $side]]
  }
}
foreach name $resized {
  set old [lindex [dict get $cells_before $name] 0]
  note "  resized $name: $old -> [lindex [dict get $cells_after $name] 0]"
}

set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $report [join $::eco_notes \n]
close $report

if {![design_is_routed]} {
  utl::error FLW 975 "The ECO leaves nets without wires."
}
if {$violations > 0} {
  utl::error FLW 972 "Detailed routing left $violations violations, see $::env(REPORTS_DIR)/6_eco_drc.rpt."
}
if {$antennas_after > $antennas_before} {
  utl::error FLW 973 "The ECO added antenna violations, see $::env(REPORTS_DIR)/6_eco_antennas.log."
}
