# Re-orders each scan chain by clock gate and leaf once the tree is built

# The chains are stitched after global placement, while every ungated flop is
# still on the one clock net, so neighbours often sit on leaves far apart in
# the tree. Hold on the SI pin then has to allow for skew and on-chip
# variation along the parted clock paths, and repair pays in buffers. We keep
# each chain's flops, ports and domain, and walk them again so that a chain
# takes each leaf whole and moves on to the nearest relative in the tree.

set started [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The next flop, or the scan_out port, behind a chain net
# Repair buffers are followed and inverters are not, because an inverter
# would break the chain's parity.
proc chain_successor {net} {
  if {$net eq "NULL"} {
    return [list lost ""]
  }
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list end [$port getName]]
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
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return [list lost ""]
}

proc trace_chain {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 951 "Port scan_in\[$index\] is missing or unconnected."
  }
  set order {}
  set step [chain_successor [$port getNet]]
  while {[lindex $step 0] eq "flop" && [llength $order] < 100000} {
    set flop [lindex $step 1]
    lappend order $flop
    set step [chain_successor [[$flop findITerm QN] getNet]]
  }
  if {[lindex $step 0] ne "end" || [lindex $step 1] ne "scan_out\[$index\]"} {
    utl::error FLW 952 "Scan chain $index is broken after [llength $order] flops."
  }
  return $order
}

# The clock port above a clock pin, the first clock gate on the way, and the
# tree's buffers below that gate, from the top down
proc clock_source {iterm} {
  set gate ""
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $gate $path]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {$gate eq ""} {
        set path [linsert $path 0 [$inst getName]]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate $path]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_wire {order} {
  set wire 0
  lassign [centre [lindex $order 0]] x0 y0
  foreach flop [lrange $order 1 end] {
    lassign [centre $flop] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  return $wire
}

proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach flop $order {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

source [file join [file dirname [info script]] walk.tcl]

# Depth-first walk through a gate's tree, flops given as {inst x y path}
# At every buffer the branch with the flop nearest the current point comes
# next. Neighbours on the chain then share as much of their clock path as
# possible, which keeps the on-chip variation that hold must allow for small.
proc tree_walk {entries depth x y} {
  set branches [dict create]
  foreach entry $entries {
    dict lappend branches [lindex $entry 3 $depth] $entry
  }
  set order {}
  while {[dict size $branches]} {
    set best ""
    set best_distance -1
    dict for {branch members} $branches {
      foreach entry $members {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $branch
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      set part [nearest_walk [dict get $branches $best] $x $y]
    } else {
      set part [tree_walk [dict get $branches $best] [expr {$depth + 1}] $x $y]
    }
    dict unset branches $best
    lappend order {*}$part
    lassign [centre [lindex $part end]] x y
  }
  return $order
}

# A net left without loads goes, and with it the repair buffer that drove it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    utl::error FLW 953 "Net [$net getName] lost its scan load, but its driver [$inst getName] is no buffer."
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded $input
  }
}

# Chains as stitched
set chains [dict create]
set listed 0
foreach index {0 1 2 3 4 5 6 7} {
  if {[$block findInst "scan_in_${index}_buffer"] eq "NULL" || [$block findInst "scan_out_${index}_buffer"] eq "NULL"} {
    utl::error FLW 957 "Scan chain $index has lost its port buffers."
  }
  set order [trace_chain $block $index]
  dict set chains $index $order
  incr listed [llength $order]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$listed != $scan_flops} {
  utl::error FLW 954 "The chains hold $listed flops, the design $scan_flops scan flops."
}

# New order
# Gates keep the order in which the stitched chain met them, which already
# runs both chain ends towards the scan pins. Within a gate, the chain follows
# the tree down to each leaf and takes all of a leaf's flops in one go.
set orders [dict create]
dict for {index old_order} $chains {
  set domain [expr {$index == 7 ? "cfg_clk" : "clk"}]
  set gates [dict create]
  foreach flop $old_order {
    lassign [clock_source [$flop findITerm CLK]] port gate path
    if {$port ne $domain} {
      utl::error FLW 955 "Flop [$flop getName] on chain $index is clocked from '$port', not from $domain."
    }
    lassign [centre $flop] x y
    dict lappend gates $gate [list $flop $x $y $path]
  }

  lassign [centre [$block findInst "scan_in_${index}_buffer"]] x y
  set order {}
  dict for {gate entries} $gates {
    set part [tree_walk $entries 0 $x $y]
    lappend order {*}$part
    lassign [centre [lindex $part end]] x y
  }

  # A chain must not end on a synchronizer's first stage, whose output
  # may then reach nothing but the second stage.
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![regexp {(^|[./])meta\M} [[lindex $order $tail] getName]]} {
      break
    }
  }
  if {$tail < 0} {
    utl::error FLW 956 "Scan chain $index holds only synchronizer first stages."
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  dict set orders $index $order
}

# Stitching
# Every SI pin and the scan_out buffer leave their old nets first. Each flop's
# QN net then takes the next SI pin, and old nets with no load left go, along
# with the repair buffers on them.
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance"
set totals {0 0 0 0}
dict for {index order} $orders {
  set old_order [dict get $chains $index]
  set output_buffer [$block findInst "scan_out_${index}_buffer"]
  set input_buffer [$block findInst "scan_in_${index}_buffer"]

  set stale {}
  foreach flop $old_order {
    set pin [$flop findITerm SI]
    lappend stale [[$pin getNet] getName]
    $pin disconnect
  }
  set output_pin [$output_buffer findITerm A]
  lappend stale [[$output_pin getNet] getName]
  $output_pin disconnect

  set link [[$input_buffer findITerm Y] getNet]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    puts $table "$index\t$position\t[$flop getName]"
    incr position
  }
  $output_pin connect $link

  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net
    }
  }

  if {[trace_chain $block $index] ne $order} {
    utl::error FLW 958 "Scan chain $index does not trace back as it was stitched."
  }
  set figures [list [leaf_changes $old_order] [leaf_changes $order] [chain_wire $old_order] [chain_wire $order]]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
  utl::info FLW 959 [format "Scan chain %d: %d flops, leaf changes %d before and %d after, %.0f um between flops before and %.0f after." \
    $index [llength $order] {*}[lrange $figures 0 1] {*}[lmap wire [lrange $figures 2 3] {expr {$wire / double($dbu)}}]]
}
close $table
utl::info FLW 960 [format "Scan chains re-ordered in %.1f s: leaf changes %d before and %d after, %.0f um between flops before and %.0f after." \
  [expr {([clock milliseconds] - $started) / 1000.0}] {*}[lrange $totals 0 1] \
  {*}[lmap wire [lrange $totals 2 3] {expr {$wire / double($dbu)}}]]
