# Spare cell groups and the revision ties, placed after global placement

# The flow sources hooks inside a procedure, so the script keeps its state
# in a namespace of its own, which its procedures share.
namespace eval spares {
  foreach name {block db dbu core rows site_width row_height row_list segments taken group_cells group_width groups
      clock_nets scan_enable regions} {
    variable $name
  }

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]

  proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  # Free sites
  # Each row keeps the intervals that fixed cells take: taps, the slice
  # registers in their slots and whatever this script has placed. Rows inside
  # the macro halos were cut by the tap step, so they do not exist here.
  set row_list {}
  set segments [dict create]
  foreach row $rows {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_list [lsort -integer -index 0 $row_list]
  set taken [dict create]

  proc take {x_min y_min x_max y_max} {
    variable taken
    variable segments
    variable row_height
    for {set y $y_min} {$y < $y_max} {incr y $row_height} {
      if {[dict exists $segments $y]} {
        dict lappend taken $y [list $x_min $x_max]
      }
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # A run of free sites in the rows from y upward, width wide at x
  proc is_free {x y width row_count} {
    variable taken
    variable segments
    variable row_height
    for {set index 0} {$index < $row_count} {incr index} {
      set row_y [expr {$y + $index * $row_height}]
      if {![dict exists $segments $row_y]} {
        return 0
      }
      set found 0
      foreach part [dict get $segments $row_y] {
        lassign $part x_low x_high
        if {$x >= $x_low && $x + $width <= $x_high} {
          set found 1
          break
        }
      }
      if {!$found} {
        return 0
      }
      if {[dict exists $taken $row_y]} {
        foreach interval [dict get $taken $row_y] {
          lassign $interval low high
          if {$x < $high && $x + $width > $low} {
            return 0
          }
        }
      }
    }
    return 1
  }

  # The free spot nearest a point, searched over rows and sites within reach
  proc free_spot {x y width row_count reach} {
    variable row_list
    variable site_width
    variable row_height
    variable core
    set best {}
    set best_distance {}
    foreach row $row_list {
      lassign $row y_row x_low x_high
      set dy [expr {abs($y_row - $y)}]
      if {$dy > $reach} {
        continue
      }
      set first [expr {max($x_low, $x - $reach)}]
      set first [expr {$x_low + (($first - $x_low) / $site_width) * $site_width}]
      set last [expr {min($x_high - $width, $x + $reach)}]
      for {set x_try $first} {$x_try <= $last} {incr x_try $site_width} {
        set distance [expr {abs($x_try - $x) + $dy}]
        if {$best_distance ne "" && $distance >= $best_distance} {
          continue
        }
        if {[is_free $x_try $y_row $width $row_count]} {
          set best [list $x_try $y_row]
          set best_distance $distance
        }
      }
    }
    return $best
  }

  proc row_orient {y} {
    variable segments
    return [lindex [dict get $segments $y] 0 2]
  }

  # Revision ties
  # The eight TIEHI and TIELO pairs stand in one row, bit 0 first, next to the
  # gates that read the revision in the ID read mux.
  set pairs {}
  set x_sum 0
  set y_sum 0
  set load_count 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach half {u_high u_low} {
      set inst [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].$half"]
      if {$inst eq "NULL"} {
        set inst [$block findInst "u_regs.u_revision.g_bit\[$bit\].$half"]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 961 "Revision bit $bit has no $half tie cell."
      }
      lappend pair $inst
      set output [lindex [$inst getITerms] 0]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
          incr load_count
        }
      }
    }
    lappend pairs $pair
  }
  if {$load_count == 0} {
    utl::error FLW 962 "The revision ties drive no gate."
  }
  set tie_width 0
  foreach pair $pairs {
    foreach inst $pair {
      incr tie_width [[$inst getMaster] getWidth]
    }
  }
  set spot [free_spot [expr {$x_sum / $load_count - $tie_width / 2}] [expr {$y_sum / $load_count}] $tie_width 1 [expr {20 * $dbu}]]
  if {$spot eq ""} {
    utl::error FLW 963 "No free row for the revision ties near the read mux."
  }
  lassign $spot x y
  set revision_x $x
  foreach pair $pairs {
    foreach inst $pair {
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
  take $revision_x $y $x [expr {$y + $row_height}]
  utl::info FLW 964 [format "Revision ties: 16 cells at (%.3f, %.3f), next to %d read-mux loads" \
    [microns $revision_x] [microns $y] $load_count]

  # Group list
  set group_cells {}
  set table [open $::env(PROJECT_DIR)/flow/place/spare_group.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] kind master_name count row
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 965 "Spare cell master $master_name is not in the libraries."
    }
    lappend group_cells [list $kind $master $count $row]
  }
  close $table

  set row_widths {0 0}
  foreach entry $group_cells {
    lassign $entry kind master count row
    lset row_widths $row [expr {[lindex $row_widths $row] + $count * [$master getWidth]}]
  }
  set group_width [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]

  # Regions
  # Changes of function are most likely in the register file and the command
  # sequencer, so their flops' extent, grown by 8 um on every side, gets
  # groups at half the pitch. The middle 90% of each module's flops sets the
  # extent, so that a few flops pulled towards a port do not stretch it. The
  # register file's flops stand within about 11 x 15 um, which alone would
  # hold one or two groups and so two to four cfg_clk spare flops.
  proc flop_extent {prefix} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $prefix* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] < 10} {
      utl::error FLW 966 "Too few flops under $prefix to place its spare cells."
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
    set margin [expr {8 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    return [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
      [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
  }
  set regions [dict create regs [flop_extent u_regs.] seq [flop_extent u_seq.]]

  proc region_of {x y} {
    variable regions
    dict for {name box} $regions {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        return $name
      }
    }
    return core
  }

  # Clocks and scan enable of the spare flops
  set clock_nets [dict create \
    regs [[$block findBTerm cfg_clk] getNet] \
    seq [[$block findBTerm clk] getNet] \
    core [[$block findBTerm clk] getNet]]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # Groups
  # Row 0 of a group holds the flops, ties, inverters and buffer, and row 1
  # the gates. Every gate input and each flop's D go to the group's TIELO.
  set groups {}
  proc place_group {x y region} {
    variable block
    variable dbu
    variable group_cells
    variable row_height
    variable groups
    variable clock_nets
    variable scan_enable
    variable group_width
    set name [format "spare_%s_x%d_y%d" $region [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set tielo_net [odb::dbNet_create $block ${name}_tielo]
    set tiehi_net [odb::dbNet_create $block ${name}_tiehi]
    set row_x [list $x $x]
    foreach entry $group_cells {
      lassign $entry kind master count row
      for {set index 0} {$index < $count} {incr index} {
        set separator [expr {[string is digit [string index $kind end]] ? "_" : ""}]
        set inst [odb::dbInst_create $block $master ${name}_$kind$separator$index]
        set row_y [expr {$y + $row * $row_height}]
        $inst setOrient [row_orient $row_y]
        $inst setLocation [lindex $row_x $row] $row_y
        $inst setPlacementStatus [expr {$kind eq "flop" ? "PLACED" : "FIRM"}]
        lset row_x $row [expr {[lindex $row_x $row] + [$master getWidth]}]
        switch $kind {
          tielo {
            [$inst findITerm L] connect $tielo_net
            $inst setDoNotTouch 1
          }
          tiehi {
            [$inst findITerm H] connect $tiehi_net
            $inst setDoNotTouch 1
          }
          flop {
            # Repair may size a flop up for its scan-out net, so the flops
            # are left for detailed placement to move.
            [$inst findITerm D] connect $tielo_net
            [$inst findITerm CLK] connect [dict get $clock_nets $region]
            [$inst findITerm SE] connect $scan_enable
          }
          default {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $tielo_net
              }
            }
            $inst setDoNotTouch 1
          }
        }
      }
    }
    take $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]
    lappend groups [list $name $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
  }

  proc try_group {x y reach} {
    variable group_width
    set spot [free_spot [expr {$x - $group_width / 2}] $y $group_width 2 $reach]
    if {$spot eq ""} {
      return 0
    }
    lassign $spot x_spot y_spot
    place_group $x_spot $y_spot [region_of [expr {$x_spot + $group_width / 2}] $y_spot]
    return 1
  }

  # Grid
  # A pitch of 24 um leaves no site further than 17 um from a grid point. A
  # point inside a macro or its halo has no rows nearby and is dropped, and
  # the sites it would have served are reached by the fill below.
  set pitch [expr {24 * $dbu}]
  set reach [expr {6 * $dbu}]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {[region_of $x $y] eq "core"} {
        try_group $x $y $reach
      }
    }
  }
  dict for {region box} $regions {
    lassign $box x_min y_min x_max y_max
    set step [expr {$pitch / 2}]
    for {set y [expr {$y_min + $step / 2}]} {$y <= $y_max} {incr y $step} {
      for {set x [expr {$x_min + $step / 2}]} {$x <= $x_max} {incr x $step} {
        try_group $x $y $reach
      }
    }
  }

  # Fill
  # The sites furthest from any group get a group of their own until every
  # sampled site lies within 18 um of one, 2 um short of the plan's 20.
  proc box_distance {x y box} {
    lassign $box x_min y_min x_max y_max
    set dx [expr {max(0, max($x_min - $x, $x - $x_max))}]
    set dy [expr {max(0, max($y_min - $y, $y - $y_max))}]
    return [expr {hypot($dx, $dy)}]
  }

  set limit [expr {18 * $dbu}]
  set sample [expr {$dbu}]
  for {set round 0} {$round < 40} {incr round} {
    set worst 0
    set worst_point {}
    foreach row $row_list {
      lassign $row y x_low x_high
      for {set x $x_low} {$x <= $x_high} {incr x $sample} {
        set nearest {}
        foreach group $groups {
          set distance [box_distance $x $y [lrange $group 1 4]]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            if {$nearest <= $limit} {
              break
            }
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_point [list $x $y]
        }
      }
    }
    if {$worst <= $limit} {
      break
    }
    lassign $worst_point x y
    if {![try_group $x $y [expr {8 * $dbu}]]} {
      utl::error FLW 967 [format "No free spot for a spare group near (%.1f, %.1f)." [microns $x] [microns $y]]
    }
  }
  if {$worst > $limit} {
    utl::error FLW 968 [format "A site lies %.1f um from the nearest spare group." [microns $worst]]
  }

  # Supplies
  # global_connect skips dont_touch cells, which leaves the spare gates and
  # the revision ties without supplies. They are released for the connection
  # and marked again after it. The grid's rules only know the masters that
  # the block used when it was built, so the spares get rules of their own.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  set counts [dict create regs 0 seq 0 core 0]
  foreach group $groups {
    regexp {^spare_([a-z]+)_} [lindex $group 0] -> region
    dict incr counts $region
  }
  set cell_count 0
  set cell_area 0.0
  foreach entry $group_cells {
    lassign $entry kind master count row
    incr cell_count $count
    set cell_area [expr {$cell_area + $count * [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  utl::info FLW 969 [format "Spare cells: %d groups (regs %d, seq %d, core %d) of %d cells, %.1f um2, worst sampled distance %.1f um" \
    [llength $groups] [dict get $counts regs] [dict get $counts seq] [dict get $counts core] $cell_count \
    [expr {[llength $groups] * $cell_area}] [microns $worst]]
}
