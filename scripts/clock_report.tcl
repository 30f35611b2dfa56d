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

# Clock gates
# Each register belongs to the nearest clock gate above it, or to no gate.
# The walk runs through buffers and inverters from every clock port.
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
        set gated [string match ICG* [$master getName]]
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

# Clock gates by worst slew, the free-running registers of each clock as "-"
puts ""
puts [format "%-8s %-56s %-24s %6s %9s %9s %9s %9s" clock gate master pins "min ps" "mean ps" "max ps" "slew ps"]
foreach gate [lsort -real -decreasing -index 7 $gates] {
  puts [format "%-8s %-56s %-24s %6d %9.1f %9.1f %9.1f %9.1f" {*}$gate]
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
puts $report "# Written by scripts/clock_report.tcl from [file tail $::env(CLOCK_DB)] at $corner, registers by their nearest clock gate"
puts $report [join {corner clock gate master pins min_ps mean_ps max_ps slew_ps} \t]
foreach gate $gates {
  lassign $gate name instance master count earliest mean latest slew
  puts $report [join [list $corner $name $instance $master $count [format %.1f $earliest] [format %.1f $mean] \
    [format %.1f $latest] [format %.1f $slew]] \t]
}
close $report
puts "Clock report: tables in $report_path and $gate_path"

if {$failures > 0} {
  puts "Clock report: FAIL ($failures)"
  exit 1
}
puts "Clock report: PASS"
