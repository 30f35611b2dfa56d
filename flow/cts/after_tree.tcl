# After the tree: SRAM clock pins, port budgets against the built tree, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register tree leaves
# The walk runs from the net that fed the SRAMs through the tree's buffers.
# Clock gates end it, because the SRAMs take the free-running clock.
proc clock_tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clock pins
# Each SRAM joins the leaf whose driver lies nearest its clock pin, so that it
# is clocked with the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [clock_tree_leaves [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "No leaf of the tree on $net_name for SRAM $inst_name."
  }
  $iterm connect $best
  utl::info FLW 944 [format "SRAM %s clocked from %s, driver %.1f um away." \
    $inst_name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Port budgets
# The SDC measures the port budgets from the mean clock arrival, which only
# exists once the tree is built, so it is read again here and the repair
# that the CTS step skipped runs afterwards.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
