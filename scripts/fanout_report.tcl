# Buffer trees of the high-fanout nets of a placed database, and its setup timing at SS

proc fail {message} {
  puts "FAIL $message"
  puts "Fanout report: FAIL"
  exit 1
}

# Inputs
foreach name {FANOUT_DB FANOUT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name must name a readable file"
  }
}
set load_limit 150
if {[info exists ::env(FANOUT_LOADS)]} {
  set load_limit $::env(FANOUT_LOADS)
}

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FANOUT_DB)
read_sdc $::env(FANOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(FANOUT_DB) holds no design"
}
estimate_parasitics -placement

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# Trees
# Every buffer is a level of the tree that it belongs to. Inverters count as
# logic, and each one drives a tree of its own. For each net the walk finds
# the loads below it, the buffers, the deepest level and the most loads on
# one net, and remembers them by net.
array set below {}
proc walk {net} {
  if {[info exists ::below($net)]} {
    return $::below($net)
  }
  set loads 0
  set buffers 0
  set depth 0
  set widest 0
  set clock 0
  set deepest {}
  set fanout [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lassign [walk $next] next_loads next_buffers next_depth next_widest next_clock next_deepest
      incr loads $next_loads
      incr buffers [expr {$next_buffers + 1}]
      set widest [expr {max($widest, $next_widest)}]
      set clock [expr {$clock || $next_clock}]
      if {$next_depth + 1 > $depth} {
        set depth [expr {$next_depth + 1}]
        set deepest [linsert $next_deepest 0 $inst]
      }
    } else {
      incr loads
      if {[$iterm getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
  }
  incr loads [llength [$net getBTerms]]
  set widest [expr {max($widest, $fanout)}]
  set ::below($net) [list $loads $buffers $depth $widest $clock $deepest]
  return $::below($net)
}

# Roots
# A root drives a net from a port or from a cell other than a buffer.
set roots {}
foreach net [$block getNets] {
  set sig [$net getSigType]
  if {$sig in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list port [plain_name $bterm] $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![is_buffer [$iterm getInst]]} {
      set driver [list pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [walk $net] loads buffers depth widest clock deepest
  if {$loads >= $load_limit && !$clock} {
    lappend roots [list {*}$driver $net $loads $buffers $depth $widest $deepest]
  }
}
set roots [lsort -integer -decreasing -index 4 $roots]

# Stage loads along the deepest branch, for example BUFx5:52
proc branch {deepest} {
  set stages {}
  foreach inst $deepest {
    set net [[$inst findITerm Y] getNet]
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    lappend stages "[plain_name $inst]=[regsub {_ASAP7_75t_} [[$inst getMaster] getName] _]:$fanout"
  }
  return [join $stages " "]
}

# Worst setup path through the root, and its delay from the root to the first
# cell other than a buffer (0 when that path leaves the tree at once)
proc root_timing {kind name} {
  if {$kind eq "port"} {
    set pin [get_ports $name]
  } else {
    set pin [get_pins $name]
  }
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return [list - -]
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start_arrival ""
  set tree_delay 0.0
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$start_arrival eq ""} {
      if {[get_full_name $point_pin] eq $name} {
        set start_arrival $arrival
      }
      continue
    }
    set cell [get_cells -of_objects $point_pin]
    if {[get_property $point_pin direction] eq "input"
        && ![string match BUFx* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set tree_delay [expr {$arrival - $start_arrival}]
      break
    }
  }
  return [list [format %.1f $slack] [format %.1f $tree_delay]]
}

puts [format "%-58s %6s %5s %5s %6s %8s %8s  %s" root loads bufs depth widest "slack" "tree" "deepest branch (cell:fanout)"]
set depth_counts [dict create]
foreach root $roots {
  lassign $root kind name object net loads buffers depth widest deepest
  lassign [root_timing $kind $name] slack tree_delay
  dict incr depth_counts $depth
  puts [format "%-58s %6d %5d %5d %6d %8s %8s  %s" $name $loads $buffers $depth $widest $slack $tree_delay [branch $deepest]]
}
puts "Roots with at least $load_limit loads: [llength $roots], by depth\
  [join [lmap depth [lsort -integer [dict keys $depth_counts]] {format %d:%d $depth [dict get $depth_counts $depth]}] {, }]"

# Cells
# Standard cells only, as in the floorplan check (no taps, fill or macros).
set cells 0
set area 0
set buffers 0
set inverters 0
set slvt 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  set name [$master getName]
  if {[string match BUFx* $name]} {
    incr buffers
  } elseif {[string match INVx* $name]} {
    incr inverters
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set area [expr {double($area) / $dbu / $dbu}]

# Setup at SS
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

puts [format "Setup: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $failing]
puts [format "Cells: %d standard cells, %.1f um2, %d buffers, %d inverters, SLVT %d (%.1f%%)" \
  $cells $area $buffers $inverters $slvt [expr {100.0 * $slvt / $cells}]]
puts "Fanout report: database $::env(FANOUT_DB)"
