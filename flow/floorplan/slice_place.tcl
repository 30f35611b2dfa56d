# Lane slice placement: stage registers in bit-slice columns beside the source pages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Slice registers
# One row per register: channel, stage, scope, names and bits per channel.
# Synthesis may name a register after the port that it drives, so the port
# name is listed after the register's own. Capture registers (page) hold a
# whole 128-bit page word and tap and destination registers (word) the lane
# word, LANES x 32 bits. Lane registers hold lane l's pixel, whose bit k is
# lane word bit 32l+k. Products have 16 bits per channel and take two
# columns, bits 2i and 2i+1 of a channel side by side at the height of its
# bit i. Columns stand west to east in the order given.
set slice_registers {
  channel1 C_even page {c_even_low_q}             8
  channel1 C_even page {c_even_high_q}            8
  channel1 T      word {t_a_left_q lane_a_left}   8
  channel1 T      word {t_a_right_q lane_a_right} 8
  channel1 T      word {t_b_left_q lane_b_left}   8
  channel1 T      word {t_b_right_q lane_b_right} 8
  channel1 V      lane {v_left_q}                 8
  channel1 V      lane {v_right_q}                8
  channel1 C_odd  page {c_odd_low_q}              8
  channel1 C_odd  page {c_odd_high_q}             8
  channel2 H      lane {h_pixel_q}                8
  channel2 M      lane {m_product_q}              16
  channel2 S      lane {s_pixel_q}                8
  channel2 S      word {s_dst_q lane_dst}         8
  channel2 D      lane {d_product_q}              16
  channel2 D      lane {d_source_q}               8
  channel2 O      lane {o_pixel_q out_pixel}      8
}

# Find the flops
# Synthesis drops the capture bits that no lane reads, so a capture register
# may hold fewer than 128 flops.
set raw [dict create]
set instances [$block getInsts]
foreach {channel stage scope names channel_bits} $slice_registers {
  set key [lindex $names 0]
  set alternatives [join $names |]
  if {$scope eq "lane"} {
    set pattern "^u_lane\\W*(\\d+)\\W+(?:$alternatives)(?:_reg)?\\\[(\\d+)\\\]"
  } else {
    set pattern "^u_src_fetch\\W+()(?:$alternatives)(?:_reg)?\\\[(\\d+)\\\]"
  }
  dict set raw $key {}
  foreach inst $instances {
    if {[regexp $pattern [plain_name $inst] -> lane bit] && [[$inst getMaster] isSequential]} {
      dict lappend raw $key [list $inst $lane $bit]
    }
  }
}

set missing {}
set total 0
foreach {channel stage scope names channel_bits} $slice_registers {
  set count [llength [dict get $raw [lindex $names 0]]]
  if {$count == 0} {
    lappend missing [lindex $names 0]
  }
  incr total $count
}
if {$total == 0} {
  error "slice placement: the netlist holds none of the lane slice registers"
}
if {[llength $missing] > 0} {
  error "slice placement: no flops found for [join $missing {, }]"
}

# Lane count and lane word
# Both come from the netlist: the lanes from the u_lane indices, the word
# from the highest tap or destination bit.
set lane_indices {}
set word_bits 0
foreach {channel stage scope names channel_bits} $slice_registers {
  foreach entry [dict get $raw [lindex $names 0]] {
    lassign $entry inst lane bit
    if {$scope eq "lane" && $lane ni $lane_indices} {
      lappend lane_indices $lane
    }
    if {$scope eq "word"} {
      set word_bits [expr {max($word_bits, $bit + 1)}]
    }
  }
}
set lanes [llength $lane_indices]
if {$lanes == 0 || $word_bits != 32 * $lanes} {
  error "slice placement: $lanes lanes found, but the lane word has $word_bits bits"
}

set found [dict create]
foreach {channel stage scope names channel_bits} $slice_registers {
  set key [lindex $names 0]
  set columns [expr {$channel_bits / 8}]
  dict set found $key {}
  foreach entry [dict get $raw $key] {
    lassign $entry inst lane bit
    if {$scope eq "lane"} {
      if {$lane >= $lanes || $bit >= 4 * $channel_bits} {
        error "slice placement: [plain_name $inst] lies outside the $lanes-lane word"
      }
      set word_bit [expr {32 * $lane + 8 * ($bit / $channel_bits) + ($bit % $channel_bits) / $columns}]
      set column [expr {$bit % $columns}]
    } else {
      set word_bit $bit
      set column 0
    }
    dict lappend found $key [list $inst $word_bit $column]
  }
}

# Source page 0
# Slots follow the read data pins of the page 0 even bank. The odd bank of
# page 0 stands level with it, so its pins are at the same heights.
set page0 {}
set odd0 {}
set destination0 {}
foreach inst $instances {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^u_src_buf\W*0\W} $name]} {
    set page0 $inst
  } elseif {[regexp {^u_src_buf\W*1\W} $name]} {
    set odd0 $inst
  } elseif {[regexp {^u_dst_buf\W*0\W} $name]} {
    set destination0 $inst
  }
}
if {$page0 eq "" || $odd0 eq "" || $destination0 eq ""} {
  error "slice placement: source page 0 or destination page 0 macros not found"
}
if {[[$page0 getBBox] yMin] != [[$odd0 getBBox] yMin]} {
  error "slice placement: the two banks of source page 0 are not level"
}

# Channels
# Channel 1 lies between the pin edges of columns A and B, channel 2 between
# column B's back and column C's pin edge, each inside the macro halos.
set halo_x 2.0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set halo_x $::env(MACRO_ROWS_HALO_X)
}
set halo [expr {round($halo_x * $dbu)}]
set bounds [dict create \
  channel1 [list [expr {[[$page0 getBBox] xMax] + $halo}] [expr {[[$odd0 getBBox] xMin] - $halo}]] \
  channel2 [list [expr {[[$odd0 getBBox] xMax] + $halo}] [expr {[[$destination0 getBBox] xMin] - $halo}]]]

# Column widths
# Timing repair may upsize a fixed slice register. Every slot therefore keeps
# room for the widest drive strength of its cell, or the wider cell would
# overlap its fixed neighbour in the next column.
proc widest_variant {master} {
  set widest [$master getWidth]
  if {[regexp {^(.*?)x\d+(_.*)$} [$master getName] -> stem tail]} {
    foreach library [[ord::get_db] getLibs] {
      foreach other [$library getMasters] {
        if {[string match "${stem}x*${tail}" [$other getName]]} {
          set widest [expr {max($widest, [$other getWidth])}]
        }
      }
    }
  }
  return $widest
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set reserved_width [dict create]
set column_width [dict create]
foreach {channel stage scope names channel_bits} $slice_registers {
  set key [lindex $names 0]
  set widest 0
  foreach entry [dict get $found $key] {
    set master [[lindex $entry 0] getMaster]
    if {![dict exists $reserved_width [$master getName]]} {
      dict set reserved_width [$master getName] [widest_variant $master]
    }
    set widest [expr {max($widest, [dict get $reserved_width [$master getName]])}]
  }
  dict set column_width $key [expr {$widest + $site_width}]
}

# Column positions
# Stages are spread evenly across their channel, with the registers of one
# stage side by side.
set column_x [dict create]
foreach channel {channel1 channel2} {
  set stages {}
  set stage_width [dict create]
  foreach {register_channel stage scope names channel_bits} $slice_registers {
    if {$register_channel ne $channel} {
      continue
    }
    if {$stage ni $stages} {
      lappend stages $stage
      dict set stage_width $stage 0
    }
    set columns [expr {$channel_bits / 8}]
    dict set stage_width $stage [expr {[dict get $stage_width $stage] + $columns * [dict get $column_width [lindex $names 0]]}]
  }
  lassign [dict get $bounds $channel] left right
  set used 0
  foreach stage $stages {
    incr used [dict get $stage_width $stage]
  }
  set gap [expr {($right - $left - $used) / double([llength $stages] + 1)}]
  if {$gap < 0} {
    error "slice placement: $channel is [expr {($right - $left) / double($dbu)}] um wide, the slices need [expr {$used / double($dbu)}] um"
  }
  set x [expr {$left + $gap}]
  foreach stage $stages {
    foreach {register_channel register_stage scope names channel_bits} $slice_registers {
      if {$register_channel ne $channel || $register_stage ne $stage} {
        continue
      }
      set key [lindex $names 0]
      set width [dict get $column_width $key]
      set positions {}
      for {set column 0} {$column < $channel_bits / 8} {incr column} {
        lappend positions [expr {round($x / double($site_width)) * $site_width}]
        set x [expr {$x + $width}]
      }
      dict set column_x $key $positions
    }
    set x [expr {$x + $gap}]
  }
}

# Rows and blockers
# Every row segment and every fixed cell in it (taps, end caps) is listed, so
# that a slot can step aside from a tap by a few sites.
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst $instances {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {segments taken x width site_width} {
  for {set step 0} {$step < 40} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      set inside 0
      foreach segment $segments {
        if {$candidate >= [lindex $segment 0] && $candidate + $width <= [lindex $segment 1]} {
          set inside 1
          set orientation [lindex $segment 2]
        }
      }
      if {!$inside} {
        continue
      }
      set clear 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $candidate $orientation]
      }
    }
  }
  return {}
}

# Slots
set slots {}
set row_bottoms [lsort -integer [dict keys $row_segments]]
foreach {channel stage scope names channel_bits} $slice_registers {
  set key [lindex $names 0]
  foreach entry [dict get $found $key] {
    lassign $entry inst word_bit column
    set pin [$page0 findITerm "rd_out\[$word_bit\]"]
    if {$pin eq "NULL"} {
      error "slice placement: [plain_name $inst] maps to lane word bit $word_bit, which page 0 does not have"
    }
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set nearest [lindex $row_bottoms 0]
    foreach bottom $row_bottoms {
      if {abs($bottom + $row_height / 2 - $pin_y) < abs($nearest + $row_height / 2 - $pin_y)} {
        set nearest $bottom
      }
    }
    set width [[$inst getMaster] getWidth]
    set room [dict get $reserved_width [[$inst getMaster] getName]]
    set x [lindex [dict get $column_x $key] $column]
    set taken {}
    if {[dict exists $occupied $nearest]} {
      set taken [dict get $occupied $nearest]
    }
    set spot [free_x [dict get $row_segments $nearest] $taken $x $room $site_width]
    if {$spot eq ""} {
      error "slice placement: no free site for [plain_name $inst] near ([expr {$x / double($dbu)}], [expr {$nearest / double($dbu)}])"
    }
    lassign $spot x orientation
    $inst setOrient $orientation
    $inst setLocation $x $nearest
    $inst setPlacementStatus FIRM
    dict lappend occupied $nearest [list $x [expr {$x + $room}]]
    lappend slots [list [plain_name $inst] $x $nearest $width]
  }
}

# The rest around them
# Global placement runs again in full, with the slice registers fixed in
# their slots, so that the lane logic gathers around the columns. The
# incremental mode does not serve: it leaves a fully placed design as it is,
# and cells taken out of the placement for it came back far from the columns.
# The timing-driven mode follows the first run unless SLICE_TIMING_DRIVEN
# says otherwise. It takes about five minutes in the flow, a plain run one
# and a half, but the plain run left the worst slack 140 ps lower.
set density $::env(PLACE_DENSITY)
if {[info procs place_density_with_lb_addon] ne ""} {
  set density [place_density_with_lb_addon]
}
set timing_driven 0
foreach name {GPL_TIMING_DRIVEN SLICE_TIMING_DRIVEN} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set timing_driven $::env($name)
  }
}
set placement_options {}
if {$timing_driven} {
  lappend placement_options -timing_driven
}
global_placement -density $density {*}$placement_options \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Slot table
if {[info exists ::env(SLICE_SLOTS)]} {
  set table_path $::env(SLICE_SLOTS)
} else {
  set table_path $::env(RESULTS_DIR)/slice_slots.tsv
}
set table [open $table_path w]
puts $table "register\tx_um\ty_um"
foreach slot $slots {
  lassign $slot name x y width
  puts $table [format "%s\t%.3f\t%.3f" $name \
    [expr {($x + $width / 2.0) / $dbu}] [expr {($y + $row_height / 2.0) / $dbu}]]
}
close $table

foreach {channel stage scope names channel_bits} $slice_registers {
  set key [lindex $names 0]
  puts [format "Slice placement: %-8s %-6s %-14s %4d flops in columns at %s um" $channel $stage $key \
    [llength [dict get $found $key]] [join [lmap x [dict get $column_x $key] {format %.3f [expr {$x / double($dbu)}]}] ", "]]
}
puts "Slice placement: $lanes lanes, $word_bits-bit lane word, [llength $slots] registers fixed, slot table in $table_path"
