# Agraffe-G2D floorplan: outline, macro strips, pins and the M7 reservation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Macros by role
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set kind [$master getName]
  if {$kind eq "fakeram_256x128" && [regexp {^u_src_buf\W*(\d+)\W} $name -> index]} {
    dict set macros src$index $inst
  } elseif {$kind eq "fakeram_256x128" && [regexp {^u_dst_buf\W*(\d+)\W} $name -> index]} {
    dict set macros dst$index $inst
  } elseif {$kind eq "fakeram7_256x32" && [regexp {^u_hdr_(src|dst|out)\W} $name -> fifo]} {
    dict set macros hdr_$fifo $inst
  } else {
    error "floorplan: macro $name ($kind) has no place in the floorplan"
  }
}
foreach role {src0 src1 src2 src3 dst0 dst1 hdr_src hdr_dst hdr_out} {
  if {![dict exists $macros $role]} {
    error "floorplan: no macro found for $role"
  }
}

# Outline
# The die and core were fixed at the RTL freeze and do not follow the netlist.
# The core margin of four rows holds only the pins, since the grid is fed from
# its M9 straps and has no ring.
initialize_floorplan -site [$site getName] \
  -die_area {0 0 168.480 202.230} \
  -core_area {1.080 1.080 167.400 201.150}

# initialize_floorplan drops the track grids, so they are made again here.
if {[info exists ::env(MAKE_TRACKS)]} {
  source $::env(MAKE_TRACKS)
} else {
  make_tracks
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Cell and macro area
# The floorplan step has resized cells before this hook runs, so the strips
# are sized from the synthesized netlist, which the floorplan check measures.
proc netlist_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
lassign [netlist_area [[$synth_db getChip] getBlock]] cell_area macro_area
odb::dbDatabase_destroy $synth_db
lassign [netlist_area $block] current_area

# Cell area by strip
# Combinational cell names carry no hierarchy after flattening, so each
# strip takes its registers by name and then the logic cones that feed them
# and its macros, walked back to the previous register. Cones are claimed in
# the order of the owners list, and logic that no cone reaches is shared out
# in proportion. The destination pixel register of the fetch stands in
# channel 2 with the lane slices. The sequencer, which feeds the fetch, and
# the register file, whose port spreads over the north edge above channel 1,
# stand in channel 1. The unpackers carry their streams from the west edge
# to the macro columns and stand across two strips, so they count half to
# each.
set strip_patterns {
  {^u_lane\W*\d+\W*[./]v_}                  channel1
  {^u_src_fetch\W+(s_dst_q|lane_dst)\W}     channel2
  {^u_src_unpack\W}                         {west channel1}
  {^u_src_fetch\W}                          channel1
  {^u_src_buf\W}                            channel1
  {^u_seq\W}                                channel1
  {^u_regs\W}                               channel1
  {^u_cmd_cdc\W}                            channel1
  {^u_lane\W}                               channel2
  {^u_dst_unpack\W}                         {channel1 channel2}
  {^u_dst_buf\W}                            channel2
  {^u_encode\W}                             east
  {^u_out_skid\W}                           east
  {^u_outh_skid\W}                          east
  {^u_hdr_out\W}                            east
  {^u_src_skid\W}                           west
  {^u_srch_skid\W}                          west
  {^u_dst_skid\W}                           west
  {^u_dsth_skid\W}                          west
  {^u_hdr_src\W}                            west
  {^u_hdr_dst\W}                            west
  {reset_sync\W}                            west
}
set strips {channel1 channel2 east west}
set owners {channel1 channel2 east west {west channel1} {channel1 channel2}}
set owner [dict create]
set seeds [dict create]
foreach key $owners {
  dict set seeds $key {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set name [plain_name $inst]
  foreach {pattern key} $strip_patterns {
    if {[regexp $pattern $name]} {
      dict set owner $inst $key
      dict lappend seeds $key $inst
      break
    }
  }
}
foreach key $owners {
  set nets {}
  foreach inst [dict get $seeds $key] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $owner $inst] || [[$inst getMaster] isSequential]} {
      continue
    }
    dict set owner $inst $key
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}

# Logic between strips
# A cone that starts at the registers of one strip and ends in another is
# placed between the two. At four lanes about a quarter of channel 2's lane
# logic stood in channel 1, beside the V registers that feed it. A cone fed
# by exactly one other strip, and not by its own, therefore counts half to
# the strip where it starts.
set sources [dict create]
foreach strip $strips {
  set nets {}
  foreach inst [dict get $seeds $strip] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $inst 1
      dict lappend sources $inst $strip
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

proc add_area {areas strip area} {
  upvar $areas table
  dict set table $strip [expr {[dict get $table $strip] + $area}]
}

set strip_area [dict create channel1 0.0 channel2 0.0 east 0.0 west 0.0]
set shared_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {![dict exists $owner $inst]} {
    set shared_area [expr {$shared_area + $area}]
    continue
  }
  set strip [dict get $owner $inst]
  set others {}
  if {[dict exists $sources $inst] && $strip ni [dict get $sources $inst]} {
    set others [dict get $sources $inst]
  }
  if {[llength $strip] > 1} {
    foreach part $strip {
      add_area strip_area $part [expr {$area / [llength $strip]}]
    }
  } elseif {[llength $others] == 1} {
    add_area strip_area $strip [expr {$area / 2.0}]
    add_area strip_area [lindex $others 0] [expr {$area / 2.0}]
  } else {
    add_area strip_area $strip $area
  }
}
set owned_area [expr {$current_area - $shared_area}]
foreach strip $strips {
  dict set strip_area $strip [expr {[dict get $strip_area $strip] * $cell_area / $owned_area}]
}

# Keep-outs
# Rows are cut around every macro by the tap step with MACRO_ROWS_HALO_X/Y,
# so the same halo spaces the macros here.
set halo_x 2.0
set halo_y 2.0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set halo_x $::env(MACRO_ROWS_HALO_X)
}
if {[info exists ::env(MACRO_ROWS_HALO_Y)]} {
  set halo_y $::env(MACRO_ROWS_HALO_Y)
}

# Channel widths
# Through the middle of channel 1 run the write data of both source columns
# and the read data of both page 1 macros on their way down to the capture
# registers at page 0 height, 512 wires with 128-bit pages. Channel 2 carries
# the write and page 1 read data of column C. We give these buses half of the
# vertical M5 and M7 tracks and leave M3 and the other half to the cells.
set wide_macro [[dict get $macros src0] getMaster]
set narrow_macro [[dict get $macros hdr_src] getMaster]
set wide_width [expr {[$wide_macro getWidth] / double($dbu)}]
set wide_height [expr {[$wide_macro getHeight] / double($dbu)}]
set narrow_width [expr {[$narrow_macro getWidth] / double($dbu)}]
set narrow_height [expr {[$narrow_macro getHeight] / double($dbu)}]
set page_bits 0
foreach mterm [$wide_macro getMTerms] {
  if {[regexp {^(wd_in|rd_out)\[} [$mterm getName]]} {
    incr page_bits
  }
}
set vertical_tracks_per_um 0.0
foreach layer_name {M5 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical_tracks_per_um [expr {$vertical_tracks_per_um + $dbu / double([$layer getPitchX])}]
}
set bus_share 0.5
set channel_minimum [dict create \
  channel1 [expr {2 * $page_bits / ($bus_share * $vertical_tracks_per_um)}] \
  channel2 [expr {$page_bits / ($bus_share * $vertical_tracks_per_um)}] \
  east 0.0 west 0.0]

# West to east: header RAMs on the core edge, west strip, column A (pins
# east), channel 1, column B (pins west), channel 2, column C (pins west),
# east strip, output header RAM on the core edge. Halos stand on both sides
# of every column and on the inner side of the edge RAMs.
set free_width [expr {$core_width - 2 * $narrow_width - 3 * $wide_width - 8 * $halo_x}]

# Strip widths
# The header RAM columns are free above and below their RAMs, and the cells
# of the west and east strips spread into that room. At four lanes it was
# left out, and both strips had about 40% more room than their share. Each
# strip now gets room in proportion to its cells, spare area included.
set edge_column [expr {$narrow_width + $halo_x}]
set spare_area [dict create channel1 0.0 channel2 0.0 \
  west [expr {$edge_column * ($core_height - 2 * $narrow_height - 4 * $halo_y)}] \
  east [expr {$edge_column * ($core_height - $narrow_height - 2 * $halo_y)}]]
set room_per_area [expr {($free_width * $core_height + [dict get $spare_area west] + [dict get $spare_area east]) / $cell_area}]
set widths [dict create]
foreach strip $strips {
  dict set widths $strip [expr {max(0.0, $room_per_area * [dict get $strip_area $strip] - [dict get $spare_area $strip]) / $core_height}]
}
set total_width 0.0
foreach strip $strips {
  set total_width [expr {$total_width + [dict get $widths $strip]}]
}
foreach strip $strips {
  dict set widths $strip [expr {[dict get $widths $strip] * $free_width / $total_width}]
}
foreach strip {channel1 channel2} {
  set shortfall [expr {[dict get $channel_minimum $strip] - [dict get $widths $strip]}]
  if {$shortfall > 0} {
    set others [expr {$free_width - [dict get $widths $strip]}]
    foreach other $strips {
      if {$other ne $strip} {
        dict set widths $other [expr {[dict get $widths $other] * (1.0 - $shortfall / $others)}]
      }
    }
    dict set widths $strip [dict get $channel_minimum $strip]
  }
}

set x_hdr_west $core_left
set x_column_a [expr {$x_hdr_west + $narrow_width + 2 * $halo_x + [dict get $widths west]}]
set x_column_b [expr {$x_column_a + $wide_width + 2 * $halo_x + [dict get $widths channel1]}]
set x_column_c [expr {$x_column_b + $wide_width + 2 * $halo_x + [dict get $widths channel2]}]
set x_hdr_east [expr {$core_right - $narrow_width}]

# Published columns
# The top level routes its display bus over the M7 strips, which are centred
# on the columns, so the columns stay where release 1.0 published them. The
# widths above follow the netlist and would move a column, and with it a
# strip, by a track or so. They are reported beside the published places.
set derived_columns [dict create A $x_column_a B $x_column_b C $x_column_c]
set x_column_a 20.243
set x_column_b 86.962
set x_column_c 128.800

# Macros
# Base orientation R0 has every pin on the west edge and the read data at the
# bottom. The lower row is mirrored about X, so that page 0 and page 1 read
# data meet at the middle. MY turns the pins to the east.
set y_middle [expr {$core_bottom + round(($core_top - $core_bottom) / 2.0 / $row_height) * $row_height}]
set y_upper [expr {$y_middle + $halo_y}]
set y_lower [expr {$y_middle - $halo_y - $wide_height}]
set y_hdr_upper [expr {$y_middle + $halo_y}]
set y_hdr_lower [expr {$y_middle - $halo_y - $narrow_height}]

set placement [list \
  src0 $x_column_a $y_lower R180 \
  src2 $x_column_a $y_upper MY \
  src1 $x_column_b $y_lower MX \
  src3 $x_column_b $y_upper R0 \
  dst0 $x_column_c $y_lower MX \
  dst1 $x_column_c $y_upper R0 \
  hdr_dst $x_hdr_west $y_hdr_lower R180 \
  hdr_src $x_hdr_west $y_hdr_upper MY]

# The output header RAM faces the encoder and stands level with the outh_
# pins, which end the east edge at its north end.
set outh_count 0
foreach bterm [$block getBTerms] {
  if {[string match outh_* [$bterm getName]]} {
    incr outh_count
  }
}
set east_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(out|outh)_} [$bterm getName]]} {
    incr east_count
  }
}
set y_outh_centre [expr {$core_top - ($core_top - $core_bottom) * $outh_count / (2.0 * $east_count)}]
set y_hdr_out [expr {min($core_top - $narrow_height, $y_outh_centre - $narrow_height / 2.0)}]
lappend placement hdr_out $x_hdr_east $y_hdr_out R0

foreach {role x y orientation} $placement {
  place_macro -macro_name [[dict get $macros $role] getName] -location [list $x $y] -orientation $orientation
}

# Halos
# The tap step cuts the rows inside each halo, which keeps legal cells out.
# Global placement sees only density, so a blockage over the same area keeps
# it out of the halos as well. No row is left under these blockages.
foreach role [dict keys $macros] {
  set box [[dict get $macros $role] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - [to_dbu $halo_x])}] \
    [expr {max([$core yMin], [$box yMin] - [to_dbu $halo_y])}] \
    [expr {min([$core xMax], [$box xMax] + [to_dbu $halo_x])}] \
    [expr {min([$core yMax], [$box yMax] + [to_dbu $halo_y])}]
}

# Pins
# Each group is spread evenly over its part of the edge, bits in order, and
# place_pin puts every pin on the nearest track of its layer.
proc port_list {block names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] eq $name} {
        lappend bits [list -1 $bterm]
      } elseif {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
        lappend bits [list $bit $bterm]
      }
    }
    if {[llength $bits] == 0} {
      error "floorplan: no port named $name"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

proc spread_pins {ports edge layer start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set depth [expr {8 * $width}]
  set step [expr {($end - $start) / double([llength $ports])}]
  set position [expr {$start + $step / 2.0}]
  foreach bterm $ports {
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $position]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $position]
        set size [list $depth $width]
      }
      north {
        set location [list $position [expr {[$die yMax] / double($dbu)}]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set west_ports [port_list $block {
  dst_tdata dst_tvalid dst_tlast dst_tready
  dsth_tdata dsth_tvalid dsth_tlast dsth_tready
  srch_tdata srch_tvalid srch_tlast srch_tready
  src_tdata src_tvalid src_tlast src_tready}]
spread_pins $west_ports west M4 $core_bottom $core_top

set east_ports [port_list $block {
  out_tdata out_tvalid out_tlast out_tready
  outh_tdata outh_tvalid outh_tlast outh_tready}]
spread_pins $east_ports east M4 $core_bottom $core_top

# North edge: register port over the west half, the clock and its reset at
# the middle for the tree, scan over the east half.
set core_span [expr {$core_right - $core_left}]
set register_ports [port_list $block {
  cfg_clk cfg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_irq reg_rdata}]
spread_pins $register_ports north M5 $core_left [expr {$core_left + 0.45 * $core_span}]
spread_pins [port_list $block {rst_n clk}] north M5 \
  [expr {$core_left + 0.47 * $core_span}] [expr {$core_left + 0.53 * $core_span}]
spread_pins [port_list $block {scan_mode scan_en scan_in scan_out}] north M5 \
  [expr {$core_left + 0.55 * $core_span}] $core_right

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the edges"
  }
}

# M7 reservation
# Three strips, one centred on each macro column, each covering whole M7
# tracks and at least a ninth of the die width. The blockage edge lies on the
# outer edge of the last reserved wire, so that our wires on the next track
# and the top level's wires on the reserved ones both keep their spacing.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [lsort -integer [$m7_grid getGridX]]
set m7_pitch [expr {[$m7 getPitchX] / double($dbu)}]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set strip_tracks [expr {int(ceil(max([llength $m7_tracks] / 9.0, $die_width / 9.0 / $m7_pitch)))}]
set reserved 0
foreach role {src0 src1 dst0} {
  set box [[dict get $macros $role] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
    if {abs([lindex $m7_tracks $index] - $centre) < abs([lindex $m7_tracks $nearest] - $centre)} {
      set nearest $index
    }
  }
  set first [expr {$nearest - $strip_tracks / 2}]
  set last [expr {$first + $strip_tracks - 1}]
  odb::dbObstruction_create $block $m7 \
    [expr {[lindex $m7_tracks $first] - $m7_half_width}] [$die yMin] \
    [expr {[lindex $m7_tracks $last] + $m7_half_width}] [$die yMax]
  incr reserved $strip_tracks
}

# Summary
set die_x [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_y [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.3f um2" \
  $cell_area $macro_area [expr {([$core xMax] - [$core xMin]) / double($dbu)}] [expr {([$core yMax] - [$core yMin]) / double($dbu)}] \
  $die_x $die_y [expr {$die_x * $die_y}]]
puts [format "Floorplan: utilization %.2f%%, aspect %.4f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]
foreach strip {west channel1 channel2 east} {
  puts [format "Floorplan: %-8s %8.0f um2 of cells, width %6.2f um, spare %6.0f um2 (routing minimum %5.2f um)" \
    $strip [dict get $strip_area $strip] [dict get $widths $strip] [dict get $spare_area $strip] [dict get $channel_minimum $strip]]
}
foreach {column published} [list A $x_column_a B $x_column_b C $x_column_c] {
  puts [format "Floorplan: column %s at %8.3f um, derived from the netlist %8.3f um" \
    $column $published [dict get $derived_columns $column]]
}
foreach role [lsort [dict keys $macros]] {
  set inst [dict get $macros $role]
  set box [$inst getBBox]
  puts [format "Floorplan: %-8s %-26s at (%8.3f, %8.3f) %s" $role [plain_name $inst] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
puts [format "Floorplan: M7 reserved %d of %d tracks (%.1f%%), three strips of %d tracks (%.3f um) against a ninth of the die width (%.3f um)" \
  $reserved [llength $m7_tracks] [expr {100.0 * $reserved / [llength $m7_tracks]}] \
  $strip_tracks [expr {$strip_tracks * $m7_pitch}] [expr {$die_width / 9.0}]]
