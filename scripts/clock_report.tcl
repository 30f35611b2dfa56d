# Clock tree report: insertion delay, skew and slew of clk and cfg_clk at one corner

set clock_names {clk cfg_clk}
set sram_count 9
set sram_clock clk
set ideal_sink_limit 32

# Sign-off limits for ASAP7
# Clock-pin slew is judged at TT only. Port registers must lie within 5% of
# the period, or 30 ps if that is more, of the mean latency at every corner.
set slew_limit 60.0
set port_skew_share 0.05
set port_skew_least 30.0

# Port registers start from every port but the clocks, the resets and the
# test controls. Those reach every flop or only the reset synchronizers, and
# none of them has a port budget.
set unbudgeted_ports {clk cfg_clk rst_n cfg_rst_n scan_en scan_mode}

proc fail_setup {message} {
  puts "FAIL setup: $message"
  puts "Clock report: FAIL"
  exit 1
}

# Inputs
if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
  fail_setup "CLOCK_DB must name a readable database"
}
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner [string toupper $::env(CLOCK_CORNER)]
}
# The platform's TT list holds the standard cells only, so the macros' own
# views come from ADDITIONAL_LIBS there.
set library_variables {SS SLOW_LIB_FILES FF FAST_LIB_FILES TT {TC_NLDM_LIB_FILES ADDITIONAL_LIBS}}
if {![dict exists $library_variables $corner]} {
  fail_setup "CLOCK_CORNER is $corner, wanted SS, TT or FF"
}
set libraries {}
foreach library_variable [dict get $library_variables $corner] {
  if {![info exists ::env($library_variable)] || [llength $::env($library_variable)] == 0} {
    fail_setup "$library_variable is not set, so the $corner libraries are unknown (run through the flow's make run)"
  }
  lappend libraries {*}$::env($library_variable)
}
set library_variable [join [dict get $library_variables $corner] " and "]
if {![info exists ::env(FLOW_SDC)] || ![file readable $::env(FLOW_SDC)]} {
  fail_setup "FLOW_SDC must name the flow's constraints"
}
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_path $::env(CLOCK_REPORT)
} else {
  set report_path $::env(REPORTS_DIR)/clock_[string tolower $corner].tsv
}

# Libraries of this corner only
if {[info exists ::env(PLATFORM_TCL)] && [file readable $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach library [lsort -unique $libraries] {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dbu_area [expr {$dbu * $dbu}]

# Constraints with the built tree
# The SDC's derates stay in. Sign-off takes each pin's latency midway between
# its early and its late arrival, which cancels them to first order.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A SPEF comes first when one is given. Otherwise the global route's guides
# serve when the database holds them, and the placement when it does not.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    fail_setup "CLOCK_SPEF $::env(CLOCK_SPEF) is not readable"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} else {
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

set failures 0
proc verdict {item ok message} {
  upvar #0 failures failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $message"
  if {!$ok} {
    incr failures
  }
}

# Clocks and their trees
# Before the tree is built the clock port and the clock gates drive the flops
# directly. Once it is built, every sink lies behind at least one buffer.
proc clock_network {net} {
  set sinks 0
  set bare 0
  set largest 0
  set nets [list [list $net 0]]
  set seen [dict create [$net getId] 1]
  while {[llength $nets] > 0} {
    set further {}
    foreach entry $nets {
      lassign $entry current buffers
      set largest [expr {max($largest, [llength [$current getITerms]])}]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
          incr sinks
          if {$buffers == 0} {
            incr bare
          }
          continue
        }
        set step [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend further [list $next [expr {$buffers + $step}]]
          }
        }
      }
    }
    set nets $further
  }
  return [list $sinks $bare $largest]
}

set clocks {}
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  set bterm [$block findBTerm $name]
  if {$clock eq "" || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict "clock $name" 0 "not in the constraints, or its port is missing or unconnected"
    continue
  }
  lassign [clock_network [$bterm getNet]] sinks bare largest
  set built [expr {$sinks > 0 && $bare <= $ideal_sink_limit}]
  verdict "clock $name" $built \
    [format "%.0f ps, %d sinks, %d of them with no buffer from the port%s, largest clock net %d pins" \
      [get_property $clock period] $sinks $bare [expr {$built ? "" : " (the tree is not built)"}] $largest]
  if {$built} {
    lappend clocks $name
  }
}

# Port registers
# A port register is a flop that takes an input port on a data pin (D or SI),
# or drives an output port, either directly or through combinational cells
# only. The walk stops at every flop, clock gate and macro.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

proc registers_after {net} {
  set found {}
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $nets] > 0} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
            lappend found [$inst getName]
          }
          continue
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend further $next
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

proc registers_before {net} {
  set found {}
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $nets] > 0} {
    set further {}
    foreach current $nets {
      set driver [$current getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[sequential $inst]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          lappend found [$inst getName]
        }
        continue
      }
      foreach input [$inst getITerms] {
        set previous [$input getNet]
        if {[$input isInputSignal] && $previous ne "NULL" && ![dict exists $seen [$previous getId]]} {
          dict set seen [$previous getId] 1
          lappend further $previous
        }
      }
    }
    set nets $further
  }
  return $found
}

set port_registers [dict create]
set lonely_ports {}
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $unbudgeted_ports} {
    continue
  }
  incr port_count
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_after $net]
  } else {
    set found [registers_before $net]
  }
  if {[llength $found] == 0} {
    lappend lonely_ports [$bterm getName]
  }
  foreach name $found {
    dict set port_registers $name 1
  }
}

# Clock gates and local buffers
# Each register belongs to the nearest clock gate or local buffer above it,
# or to neither. The walk runs through buffers and inverters from every
# clock port.
proc group_head {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clk|cfg_clk)_local_[0-9]+$} [$inst getName]]}]
}

proc gate_of_registers {net} {
  set owner [dict create]
  set nets [list [list $net -]]
  set seen [dict create [$net getId] 1]
  while {[llength $nets] > 0} {
    set further {}
    foreach entry $nets {
      lassign $entry current gate
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gated [group_head $inst]
        if {!$gated && ([$master isBlock] || [$master isSequential])} {
          dict set owner [$inst getName] $gate
          continue
        }
        set below [expr {$gated ? [$inst getName] : $gate}]
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend further [list $next $below]
          }
        }
      }
    }
    set nets $further
  }
  return $owner
}

# Clock pins
# A pin's latency is the arrival of the rising clock edge, midway between
# early and late, and skew is the spread of latencies over a group. The slew
# is the worse of rise and fall, late.
set rows {}
set gates {}
set skews {}
set worst_slew {0 -}
set slew_count 0
set slew_over 0
set sram_total 0
set sram_elsewhere 0
foreach name $clocks {
  set owner [gate_of_registers [[$block findBTerm $name] getNet]]
  set groups [dict create ports {} sram {} registers {}]
  set by_gate [dict create]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      verdict "clock $name" 0 "[get_full_name $pin] has no arrival"
      continue
    }
    set entry [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups sram $entry
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr slew_count
    if {$slew > $slew_limit} {
      incr slew_over
    }
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    dict lappend groups registers $entry
    if {[dict exists $port_registers [$inst getName]]} {
      dict lappend groups ports $entry
    }
    set gate -
    if {[dict exists $owner [$inst getName]]} {
      set gate [dict get $owner [$inst getName]]
    }
    dict lappend by_gate $gate [list {*}$entry $slew]
  }
  if {$name eq $sram_clock} {
    incr sram_total [llength [dict get $groups sram]]
  } else {
    incr sram_elsewhere [llength [dict get $groups sram]]
  }

  set all_mean ""
  foreach group {registers ports sram} {
    set entries [lsort -real -index 0 [dict get $groups $group]]
    if {[llength $entries] == 0} {
      lappend rows [list $name $group 0]
      continue
    }
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    if {$group eq "registers"} {
      set all_mean $mean
    }
    lassign [lindex $entries 0] earliest earliest_pin
    lassign [lindex $entries end] latest latest_pin
    lappend rows [list $name $group [llength $entries] $earliest $mean \
      $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  }

  # Port skew, the sign-off way: the port register farthest from the mean
  # latency of all registers on the clock
  if {$all_mean ne "" && [llength [dict get $groups ports]] > 0} {
    set farthest {-1 - 0}
    set over 0
    set limit [expr {max($port_skew_share * [get_property [get_clocks $name] period], $port_skew_least)}]
    foreach entry [dict get $groups ports] {
      set off [expr {abs([lindex $entry 0] - $all_mean)}]
      if {$off > $limit} {
        incr over
      }
      if {$off > [lindex $farthest 0]} {
        set farthest [list $off [lindex $entry 1] [lindex $entry 0]]
      }
    }
    lassign $farthest off pin latency
    lappend skews [list $name $off $limit $pin $latency $all_mean $over [llength [dict get $groups ports]]]
  }

  foreach gate [lsort [dict keys $by_gate]] {
    set entries [lsort -real -index 0 [dict get $by_gate $gate]]
    set sum 0.0
    set slew 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
      set slew [expr {max($slew, [lindex $entry 2])}]
    }
    set master free
    if {$gate ne "-"} {
      set master [[[$block findInst $gate] getMaster] getName]
    }
    lappend gates [list $name $gate $master [llength $entries] [lindex $entries 0 0] \
      [expr {$sum / [llength $entries]}] [lindex $entries end 0] $slew]
  }
}

# Clock cells by kind
# The walk from each clock port takes every cell with an input on a clock
# net that is not a register or a macro. The builder's dummy loads are the
# cells whose outputs drive nothing.
proc clock_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven 1
    }
  }
  if {[string match ICG* $master]} {
    return gate
  } elseif {!$driven} {
    return dummy
  } elseif {[string match clk_trunk_* $name]} {
    return trunk
  } elseif {[regexp {_balance_[0-9]+$} $name]} {
    return balance
  } elseif {[string match delaybuf_* $name]} {
    return delay
  } elseif {[regexp {^(clk|cfg_clk)_local_[0-9]+$} $name]} {
    return local
  } elseif {[string match *_clock $name] && [regexp {^BUF} $master]} {
    return sram
  } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
    return tree
  }
  return other
}

proc clock_cells {net} {
  set cells [dict create]
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $nets] > 0} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend further $next
          }
        }
      }
    }
    set nets $further
  }
  return $cells
}

# Power of each instance at the workload, from sign-off's power table
set power [dict create]
set power_source ""
if {[info exists ::env(CLOCK_POWER)] && $::env(CLOCK_POWER) ne ""} {
  if {![file readable $::env(CLOCK_POWER)]} {
    fail_setup "CLOCK_POWER $::env(CLOCK_POWER) is not readable"
  }
  set table [open $::env(CLOCK_POWER)]
  set header [gets $table]
  if {$header ne [join {instance cell internal_w switching_w leakage_w total_w} \t]} {
    fail_setup "CLOCK_POWER $::env(CLOCK_POWER) has the header '$header', not sign-off's power table"
  }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail_setup "CLOCK_POWER line not read: $line"
    }
    dict set power [lindex $fields 0] [lrange $fields 2 5]
  }
  close $table
  set power_source [file tail $::env(CLOCK_POWER)]
}

set kind_titles {trunk "trunk buffers" tree "tree buffers" delay "delay buffers" balance "balance buffers" local "local buffers"
  sram "SRAM buffers" dummy "dummy loads" gate "clock gates" other "other cells"}
set kinds [dict create]
foreach kind [dict keys $kind_titles] {
  dict set kinds $kind {0 0.0 0.0 0.0 0.0 0.0}
}
set all_cells [dict create]
foreach name $clock_names {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set all_cells [dict merge $all_cells [clock_cells [$bterm getNet]]]
  }
}
set unpowered {}
dict for {inst_name inst} $all_cells {
  set kind [clock_cell_kind $inst]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu_area)}]
  lassign [dict get $kinds $kind] count total_area internal switching leakage total
  incr count
  set total_area [expr {$total_area + $area}]
  set key [string map {\\ {}} $inst_name]
  if {[dict size $power] > 0} {
    if {![dict exists $power $key]} {
      lappend unpowered $key
    } else {
      lassign [dict get $power $key] cell_internal cell_switching cell_leakage cell_total
      set internal [expr {$internal + 1e3 * $cell_internal}]
      set switching [expr {$switching + 1e3 * $cell_switching}]
      set leakage [expr {$leakage + 1e3 * $cell_leakage}]
      set total [expr {$total + 1e3 * $cell_total}]
    }
  }
  dict set kinds $kind [list $count $total_area $internal $switching $leakage $total]
}
if {[llength $unpowered] > 0} {
  verdict "clock cell power" 0 "[llength $unpowered] clock cells are not in $power_source, for example [lindex $unpowered 0]"
}
if {[lindex [dict get $kinds other] 0] > 0} {
  set others {}
  dict for {inst_name inst} $all_cells {
    if {[clock_cell_kind $inst] eq "other"} {
      lappend others "$inst_name ([[$inst getMaster] getName])"
    }
  }
  puts "NOTE clock cells: [llength $others] of no known kind, for example [lindex $others 0]"
}

# Latency along the tree
# For each group the mean register latency splits into the trunk (port to
# the first balance buffer or the head), the balance buffers ahead of the
# head, the head itself (clock gate or local buffer) and the subtree below
# it. Free-running registers on no head count as trunk only.
proc midway {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc head_terms {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK A}} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc subtree {net} {
  set buffers 0
  set dummies 0
  set depth 0
  set sinks {}
  set nets [list [list $net 0]]
  set seen [dict create [$net getId] 1]
  while {[llength $nets] > 0} {
    set further {}
    foreach entry $nets {
      lassign $entry current level
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [group_head $inst]} {
          lappend sinks [$iterm getAvgXY]
          set depth [expr {max($depth, $level)}]
          continue
        }
        set driven 0
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend further [list $next [expr {$level + 1}]]
            set driven 1
          }
        }
        if {$driven} {
          incr buffers
        } else {
          incr dummies
        }
      }
    }
    set nets $further
  }
  return [list $buffers $dummies $depth $sinks]
}

set breakdown {}
set breakdown_failures {}
foreach name $clocks {
  set owner [gate_of_registers [[$block findBTerm $name] getNet]]
  set by_head [dict create]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    set head -
    if {[dict exists $owner [$inst getName]]} {
      set head [dict get $owner [$inst getName]]
    }
    dict lappend by_head $head [expr {($early + $late) / 2.0}]
  }

  dict for {head latencies} $by_head {
    set count [llength $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    if {$head eq "-"} {
      lappend breakdown [list $name - free $count $mean 0.0 0.0 0.0 $mean 0 0 0 0 0 0 0]
      continue
    }
    set inst [$block findInst $head]
    lassign [head_terms $inst] input output
    if {$input eq "" || $output eq "" || [$output getNet] eq "NULL"} {
      lappend breakdown_failures "$head has no clock input or output net"
      continue
    }
    set head_in [midway $input]
    set head_out [midway $output]

    # Balance buffers ahead of the head
    set first $input
    set balance_count 0
    while 1 {
      set driver [[$first getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {_balance_[0-9]+$} [[$driver getInst] getName]]} {
        break
      }
      set first [[$driver getInst] findITerm A]
      incr balance_count
    }
    set trunk [midway $first]
    if {$head_in eq "" || $head_out eq "" || $trunk eq ""} {
      lappend breakdown_failures "$head has no arrival on its clock pins"
      continue
    }

    lassign [subtree [$output getNet]] buffers dummies depth sinks
    set sum_x 0
    set sum_y 0
    set low_x ""
    foreach point $sinks {
      lassign $point found x y
      incr sum_x $x
      incr sum_y $y
      if {$low_x eq ""} {
        lassign [list $x $x $y $y] low_x high_x low_y high_y
      }
      set low_x [expr {min($low_x, $x)}]
      set high_x [expr {max($high_x, $x)}]
      set low_y [expr {min($low_y, $y)}]
      set high_y [expr {max($high_y, $y)}]
    }
    lassign [$inst getLocation] head_x head_y
    set centroid_x [expr {$sum_x / double([llength $sinks])}]
    set centroid_y [expr {$sum_y / double([llength $sinks])}]
    set offset [expr {(abs($head_x - $centroid_x) + abs($head_y - $centroid_y)) / double($dbu)}]
    set span [expr {($high_x - $low_x + $high_y - $low_y) / double($dbu)}]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "local"}]
    lappend breakdown [list $name $head $kind $count $trunk [expr {$head_in - $trunk}] [expr {$head_out - $head_in}] \
      [expr {$mean - $head_out}] $mean $balance_count $buffers $dummies $depth $offset $span [llength $sinks]]
  }
}
foreach message $breakdown_failures {
  verdict "latency breakdown" 0 $message
}

verdict "SRAM clock pins" [expr {$sram_total == $sram_count && $sram_elsewhere == 0}] \
  "$sram_total of $sram_count on the tree of $sram_clock, $sram_elsewhere on other trees"
foreach name $clocks {
  foreach row $rows {
    if {[lindex $row 0] eq $name && [lindex $row 1] in {ports registers} && [lindex $row 2] == 0} {
      verdict "clock $name" 0 "no [lindex $row 1] on this clock"
    }
  }
}
foreach skew $skews {
  lassign $skew name off limit pin latency mean over count
  verdict "port skew $name" [expr {$off <= $limit}] [format "%.1f ps (at most %.1f), %s at %.1f, mean %.1f, %d of %d port registers over" \
    $off $limit $pin $latency $mean $over $count]
}
set slew_text [format "%.1f ps (at most %.0f at TT), %s, %d of %d register clock pins over" \
  [lindex $worst_slew 0] $slew_limit [lindex $worst_slew 1] $slew_over $slew_count]
if {$corner eq "TT"} {
  verdict "clock slew" [expr {$slew_count > 0 && $slew_over == 0}] $slew_text
} else {
  puts "NOTE clock slew: $slew_text, not judged at $corner"
}

# Tables
set group_titles {ports "port registers" sram "SRAM clock pins" registers "all registers"}
puts ""
puts "Clock report: [$block getName] at $corner ([llength $libraries] libraries of $library_variable),\
  $parasitics, rising-edge latency midway between early and late with the SDC's derates"
puts "$port_count ports with budgets, [dict size $port_registers] port registers,\
  [llength $lonely_ports] ports reach no register[expr {[llength $lonely_ports] > 0 ? " ([join $lonely_ports {, }])" : ""}]"
puts [format "%-8s %-16s %6s %9s %9s %9s %9s" clock group pins "min ps" "mean ps" "max ps" "skew ps"]
foreach row $rows {
  lassign $row name group count earliest mean latest skew
  if {$count == 0} {
    puts [format "%-8s %-16s %6d %9s %9s %9s %9s" $name [dict get $group_titles $group] 0 - - - -]
  } else {
    puts [format "%-8s %-16s %6d %9.1f %9.1f %9.1f %9.1f" $name [dict get $group_titles $group] \
      $count $earliest $mean $latest $skew]
  }
}

# Clock gates and local buffers by worst slew, registers on neither as "-"
puts ""
puts [format "%-8s %-56s %-24s %6s %9s %9s %9s %9s" clock gate master pins "min ps" "mean ps" "max ps" "slew ps"]
foreach gate [lsort -real -decreasing -index 7 $gates] {
  puts [format "%-8s %-56s %-24s %6d %9.1f %9.1f %9.1f %9.1f" {*}$gate]
}

# Clock cells by kind
puts ""
if {$power_source ne ""} {
  puts "Clock cells of [join $clock_names { and }], power at the workload from $power_source"
  puts [format "%-16s %6s %9s %9s %9s %9s %9s" kind cells "area um2" "int mW" "sw mW" "leak mW" "total mW"]
} else {
  puts "Clock cells of [join $clock_names { and }], no power table given"
  puts [format "%-16s %6s %9s" kind cells "area um2"]
}
set sums {0 0.0 0.0 0.0 0.0 0.0}
dict for {kind values} $kinds {
  if {$power_source ne ""} {
    puts [format "%-16s %6d %9.1f %9.3f %9.3f %9.3f %9.3f" [dict get $kind_titles $kind] {*}$values]
  } else {
    puts [format "%-16s %6d %9.1f" [dict get $kind_titles $kind] {*}[lrange $values 0 1]]
  }
  set sums [lmap sum $sums value $values {expr {$sum + $value}}]
}
if {$power_source ne ""} {
  puts [format "%-16s %6d %9.1f %9.3f %9.3f %9.3f %9.3f" total {*}$sums]
} else {
  puts [format "%-16s %6d %9.1f" total {*}[lrange $sums 0 1]]
}

# Latency along the tree, mean over the registers of each clock
puts ""
puts "Latency at $corner along the tree, register-weighted means (ps)"
puts [format "%-8s %-6s %6s %7s %9s %9s %8s %9s %9s" clock kind heads pins trunk balance head subtree latency]
foreach name $clocks {
  foreach kind {gate local free all} {
    set heads 0
    set pins 0
    set sums {0.0 0.0 0.0 0.0 0.0}
    foreach row $breakdown {
      if {[lindex $row 0] ne $name || ($kind ne "all" && [lindex $row 2] ne $kind)} {
        continue
      }
      incr heads
      set count [lindex $row 3]
      incr pins $count
      set sums [lmap sum $sums value [lrange $row 4 8] {expr {$sum + $count * $value}}]
    }
    if {$pins > 0} {
      puts [format "%-8s %-6s %6d %7d %9.1f %9.1f %8.1f %9.1f %9.1f" $name $kind $heads $pins \
        {*}[lmap sum $sums {expr {$sum / $pins}}]]
    }
  }
}

puts ""
puts "Groups by mean latency: trunk, balance (buffers), head and subtree in ps; subtree buffers, dummy loads and\
  levels; head to load centroid and load span (width plus height) in um"
puts [format "%-8s %-56s %-5s %5s %7s %11s %6s %7s %7s %13s %7s %7s" clock head kind pins trunk balance head subtree \
  mean "buf/dum/lev" offset span]
foreach row [lsort -real -decreasing -index 8 $breakdown] {
  lassign $row name head kind count trunk balance delay below mean balance_count buffers dummies depth offset span
  puts [format "%-8s %-56s %-5s %5d %7.1f %7.1f (%d) %6.1f %7.1f %7.1f %13s %7.1f %7.1f" $name $head $kind $count \
    $trunk $balance $balance_count $delay $below $mean "$buffers/$dummies/$depth" $offset $span]
}

set report [open $report_path w]
puts $report "# Written by scripts/clock_report.tcl from [file tail $::env(CLOCK_DB)] at $corner, $parasitics,\
  latency midway between early and late with the SDC's derates"
puts $report [join {corner clock group pins min_ps mean_ps max_ps skew_ps earliest latest} \t]
foreach row $rows {
  lassign $row name group count earliest mean latest skew earliest_pin latest_pin
  if {$count == 0} {
    puts $report [join [list $corner $name $group 0 - - - - - -] \t]
  } else {
    puts $report [join [list $corner $name $group $count [format %.1f $earliest] [format %.1f $mean] \
      [format %.1f $latest] [format %.1f $skew] $earliest_pin $latest_pin] \t]
  }
}
close $report

set gate_path [file rootname $report_path]_gates.tsv
set report [open $gate_path w]
puts $report "# Written by scripts/clock_report.tcl from [file tail $::env(CLOCK_DB)] at $corner, registers by their nearest clock gate or local buffer"
puts $report [join {corner clock gate master pins min_ps mean_ps max_ps slew_ps} \t]
foreach gate $gates {
  lassign $gate name instance master count earliest mean latest slew
  puts $report [join [list $corner $name $instance $master $count [format %.1f $earliest] [format %.1f $mean] \
    [format %.1f $latest] [format %.1f $slew]] \t]
}
close $report
set cell_path [file rootname $report_path]_cells.tsv
set report [open $cell_path w]
puts $report "# Written by scripts/clock_report.tcl from [file tail $::env(CLOCK_DB)], clock cells by kind,\
  power in mW [expr {$power_source ne "" ? "from $power_source" : "not given"}]"
puts $report [join {kind cells area_um2 internal_mw switching_mw leakage_mw total_mw} \t]
dict for {kind values} $kinds {
  lassign $values count area internal switching leakage total
  if {$power_source ne ""} {
    puts $report [join [list $kind $count [format %.2f $area] [format %.4f $internal] [format %.4f $switching] \
      [format %.4f $leakage] [format %.4f $total]] \t]
  } else {
    puts $report [join [list $kind $count [format %.2f $area] - - - -] \t]
  }
}
close $report

# Map of the clock cells for scripts/clock_picture.py
# Each cell with its kind, place and the latency at its clock input, the
# registers as points, and the die and macros as boxes, all in um.
set map_path [file rootname $report_path]_map.tsv
set report [open $map_path w]
puts $report "# Written by scripts/clock_report.tcl from [file tail $::env(CLOCK_DB)] at $corner, $parasitics"
puts $report [join {kind name x_um y_um latency_ps x1_um y1_um} \t]
set die [$block getDieArea]
puts $report [join [list die - [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] - \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [join [list macro [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] - \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
  }
}
dict for {inst_name inst} $all_cells {
  set kind [clock_cell_kind $inst]
  set latency -
  if {$kind ne "dummy"} {
    lassign [head_terms $inst] input output
    if {$input ne ""} {
      set value [midway $input]
      if {$value ne ""} {
        set latency [format %.1f $value]
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $report [join [list $kind [string map {\\ {}} $inst_name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $latency - -] \t]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  puts $report [join [list register - [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] - - -] \t]
}
close $report

set group_path [file rootname $report_path]_groups.tsv
set report [open $group_path w]
puts $report "# Written by scripts/clock_report.tcl from [file tail $::env(CLOCK_DB)] at $corner, $parasitics,\
  latency along the tree by group head"
puts $report [join {corner clock head kind pins trunk_ps balance_ps head_ps subtree_ps mean_ps balance_buffers \
  subtree_buffers dummy_loads levels offset_um span_um} \t]
foreach row $breakdown {
  lassign $row name head kind count trunk balance delay below mean balance_count buffers dummies depth offset span
  puts $report [join [list $corner $name $head $kind $count [format %.1f $trunk] [format %.1f $balance] \
    [format %.1f $delay] [format %.1f $below] [format %.1f $mean] $balance_count $buffers $dummies $depth \
    [format %.1f $offset] [format %.1f $span]] \t]
}
close $report
puts "Clock report: tables in $report_path, $gate_path, $cell_path, $group_path and $map_path"

if {$failures > 0} {
  puts "Clock report: FAIL ($failures)"
  exit 1
}
puts "Clock report: PASS"
