# Stitches the scan flops into eight chains by placement

# Stitching follows global placement rather than synthesis, so that the first
# order follows the placed flops. After the clock tree, scan_reorder.tcl walks
# each chain again by clock leaf. Chains 0 to 6 take the clk flops and chain 7
# the cfg_clk flops, so no chain needs a lockup latch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Removes a driver that is left without loads, and then its own drivers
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
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer beside a port, pulled inside the core
proc port_buffer {name master port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan flops by clock domain and leaf clock net
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set port [clock_port $clock_pin]
  if {![dict exists $domains $port]} {
    utl::error FLW 911 "Scan flop [$inst getName] is clocked from '$port', not from clk or cfg_clk."
  }
  lassign [centre $inst] x y
  dict lappend domains $port [list $inst $x $y [[$clock_pin getNet] getName]]
}

source [file join [file dirname [info script]] walk.tcl]

# Strips by scan_in pin order
# Each domain is cut into strips of equal flop count, west to east. Within a
# strip the flops behind one clock gate follow one another, because a hop
# between two gates sees their skew and needs hold buffers. The gates' groups
# run south through the west half of the strip and back north through the
# east half, so that both ends of a chain lie near the north edge, where the
# scan pins are.
set chains [dict create]
foreach {domain indices} {clk {0 1 2 3 4 5 6} cfg_clk {7}} {
  set ranked {}
  foreach index $indices {
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend ranked [list $index [$pin xMin] [$pin yMin]]
  }
  set ranked [lsort -integer -index 1 $ranked]

  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  set count [llength $flops]
  set strips [llength $indices]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $flops $first $last]
    set middle [lindex $members [expr {[llength $members] / 2}] 1]

    set groups [dict create]
    foreach entry $members {
      dict lappend groups [lindex $entry 3] $entry
    }
    set down {}
    set up {}
    dict for {net entries} $groups {
      set x_sum 0
      set y_sum 0
      foreach entry $entries {
        incr x_sum [lindex $entry 1]
        incr y_sum [lindex $entry 2]
      }
      set x_mean [expr {$x_sum / [llength $entries]}]
      set y_mean [expr {$y_sum / [llength $entries]}]
      if {$x_mean < $middle} {
        lappend down [list $net $y_mean]
      } else {
        lappend up [list $net $y_mean]
      }
    }

    lassign [lindex $ranked $strip] index x y
    set order {}
    foreach group [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -increasing -index 1 $up]] {
      set part [nearest_walk [dict get $groups [lindex $group 0]] $x $y]
      set order [concat $order $part]
      lassign [centre [lindex $part end]] x y
    }

    # A chain must not end on a synchronizer's first stage, whose output
    # may then reach nothing but the second stage.
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![regexp {(^|[./])meta\M} [[lindex $order $tail] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    dict set chains $index $order
  }
}

# Stitching
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance"
foreach index [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $index]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set input_buffer [port_buffer "scan_in_${index}_buffer" $buffer_master $scan_in]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set link [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$input_buffer findITerm Y] connect $link

  set wire 0
  set previous ""
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_chain_${index}_$position"]
      [$flop findITerm QN] connect $link
    }
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $flop] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $table "$index\t$position\t[$flop getName]"
    set previous $flop
    incr position
  }

  # The RTL ties scan_out low. The tie, and any port buffer in front of it,
  # goes, and a new port buffer takes the last flop.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $tied
  set port_net [$block findNet "scan_out\[$index\]"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  } else {
    set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  }
  $scan_out connect $port_net
  set output_buffer [port_buffer "scan_out_${index}_buffer" $buffer_master $scan_out]
  [$output_buffer findITerm A] connect $link
  [$output_buffer findITerm Y] connect $port_net

  set domain [expr {$index == 7 ? "cfg_clk" : "clk"}]
  utl::info FLW 912 [format "Scan chain %d (%s): %d flops, %.0f um between flops, ends on %s" \
    $index $domain [llength $order] [expr {double($wire) / $dbu}] [[lindex $order end] getName]]
}
close $table
