# After the tree: SRAM clock pins, subtree balance, port budgets against the built tree, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gate-level nets
# The walk runs from the net that fed the SRAMs through the tree's buffers
# down to the clock gates and the local buffers, and keeps the nets that
# drive them, each with the net one level above. The SRAMs take the
# free-running clock, so the gates end it.
proc gate_level_nets {root heads} {
  set found {}
  set pending [list [list $root $root]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [$inst getName] in $heads} {
        incr gates
      } elseif {[string match BUFx* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $net]
          }
        }
      }
    }
    if {$gates > 0} {
      lappend found [list $net $parent]
    }
  }
  return $found
}

# SRAM clock pins
# Each SRAM takes its clock, through a BUFx8 of its own, from the trunk
# branch whose buffer lies nearest its clock pin. Its pin loads like 40
# flops (25 fF), and on a shared register leaf it made the registers there
# 50 ps late at SS. Clocked from the trunk it runs ahead of the registers,
# which the hold of its inputs needs: at gate level it took 900 more hold
# buffers.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# The nets are found before the first SRAM buffer joins the tree.
set gate_nets [dict create]
foreach entry $::sram_clock_pins {
  set net_name [lindex $entry 1]
  if {![dict exists $gate_nets $net_name]} {
    dict set gate_nets $net_name [gate_level_nets [$block findNet $net_name] $::local_buffers]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach pair [dict get $gate_nets $net_name] {
    lassign $pair candidate parent
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "No gate-level net of the tree on $net_name for SRAM $inst_name."
  }

  set name [string map {\\ {} . _ [ _ ] _} $inst_name]_clock
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 944 [format "SRAM %s clocked from %s, whose driver is %.1f um away." \
    $inst_name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Gated and local subtrees
# Every register belongs to the clock gate or local buffer nearest above it.
proc subtree_heads {root heads} {
  set owner [dict create]
  set pending [list [list $root -]]
  set seen [dict create [$root getId] 1]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net head
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set below $head
      if {[string match ICG* [$master getName]] || [$inst getName] in $heads} {
        set below [$inst getName]
      } elseif {[$master isSequential] || [$master isBlock]} {
        dict set owner [$inst getName] $head
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend pending [list $next $below]
        }
      }
    }
  }
  return $owner
}

# Subtree balance
# The builder grows each gated and local net on its own and does not balance
# them against each other. Each group that comes more than half a delay
# buffer before the mean of all registers gets one more buffer ahead of its
# head, for a few rounds. Late groups are left as they are.
set balance_buffer BUFx2_ASAP7_75t_L
set balance_step 20.0
set balance_rounds 3
set delay_master [[ord::get_db] findMaster $balance_buffer]
set_propagated_clock [all_clocks]
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set owner [subtree_heads [[$block findBTerm clk] getNet] $::local_buffers]
  set latencies [dict create]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $owner [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set latency [get_property $pin arrival_max_rise]
    dict lappend latencies [dict get $owner [$inst getName]] $latency
    set total [expr {$total + $latency}]
    incr count
  }
  set target [expr {$total / $count}]

  set early 0
  dict for {head values} $latencies {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$head eq "-" || $mean > $target - $balance_step / 2.0} {
      continue
    }
    set gate [$block findInst $head]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    set name ${head}_balance_$round
    set buffer [odb::dbInst_create $block $delay_master [string map {\\ {} . _ [ _ ] _} $name]]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    incr early
  }
  utl::info FLW 946 [format "Balance round %d: mean latency %.1f ps, %d early groups delayed by one %s." \
    $round $target $early $balance_buffer]
  if {$early == 0} {
    break
  }
}

# Scan chains in clock-leaf order
source $::env(PROJECT_DIR)/flow/scan/scan_reorder.tcl

# Port budgets
# The SDC measures the port budgets from the mean clock arrival, which only
# exists once the tree is built, so it is read again here and the repair
# that the CTS step skipped runs afterwards.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup is repaired to 14 ps, the most by which the global-route estimate
# of flow/rc.tcl came out above extraction on run two_lanes' 200 worst
# endpoints (scripts/correlation.tcl).
set ::env(SETUP_SLACK_MARGIN) 14

# Hold is repaired to 5 ps here and to the flow's 15 ps after global
# routing. The placement estimate reads the port paths' hold 10 to 25 ps
# worse than global routing does: repaired to 15 ps here, 2,865 of 4,294
# hold buffers sat on endpoints with 25 to 40 ps of hold at global routing.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper
set ::env(HOLD_SLACK_MARGIN) $hold_margin
detailed_placement
check_placement -verbose
