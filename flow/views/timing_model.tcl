# Liberty model of the block at one corner

source [file join [file dirname [info script]] load.tcl]

set corner [view_setting VIEW_CORNER]
set output [view_setting VIEW_FILE]

# A session holds one corner only. With several corners loaded the model
# takes the slowest arcs, and the fast view would hide the top level's hold
# checks.
read_corner_libraries $corner
read_view_database
set block [ord::get_db_block]

# Constraints
# The functional constraints are read without their driving cells. The model
# would otherwise count the BUFx4 on the clock port into every arc, and the
# top level brings its own drivers.
read_constraints_without [view_setting VIEW_SDC] set_driving_cell $output.sdc

# Parasitics
# A routed block reads the SPEF extracted from its wires. A block without
# detailed routing has no extraction, so its wires are estimated from the
# placement, and the model is an estimate.
set wired [routed_nets $block]
if {$wired > 0} {
  read_spef [view_setting VIEW_SPEF]
  puts "views: parasitics from [view_setting VIEW_SPEF] ($wired routed nets)"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "views: parasitics estimated from the placement, the database has no routed net"
}

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# Output arrivals
# The clock-to-output tables of write_timing_model miss the block's own
# arrival at the load of the constraints, and by how much depends on what
# the session timed before. On run two_lanes at SS they came out up to
# 12.7 ps late after the reports above and up to 12.7 ps early without them.
# Each table is moved below to the arrival taken here, which makes it exact
# at that load. No arc of the model carries the derates, so the arrivals are
# taken without them.
unset_timing_derate
sta::worst_slack_cmd max
set arrivals [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [sta::port_ext_pin_cap $port max]
  foreach vertex [[sta::find_pin $name] vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock edge]} {
          continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set key [list $name $clock [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}] cell_$rf]
        set arrival [expr {[$path arrival] - $edge_time}]
        if {![dict exists $arrivals $key] || $arrival > [lindex [dict get $arrivals $key] 0]} {
          dict set arrivals $key [list $arrival $load]
        }
      }
      $paths finish
    }
  }
}

write_timing_model -library_name [file rootname [file tail $output]] -cell_name [$block getName] $output

# Output arcs
# Tables are interpolated linearly between the two load points around the
# constraints' load.
proc interpolate {indices values at} {
  set last [expr {[llength $indices] - 1}]
  set i 0
  while {$i < $last - 1 && $at > [lindex $indices $i+1]} {
    incr i
  }
  lassign [lrange $indices $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

set channel [open $output]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set units [dict create ps 1e12 ns 1e9 fF 1e15 pF 1e12]
if {![regexp -line {^\s*time_unit\s*:\s*"1(\w+)";} [join $lines "\n"] -> time_unit] ||
    ![regexp -line {^\s*capacitive_load_unit\s*\(1,(\w+)\);} [join $lines "\n"] -> load_unit] ||
    ![dict exists $units $time_unit] || ![dict exists $units $load_unit]} {
  error "views: no time or load unit that this script knows in $output"
}
# write_timing_model gives the area of the cells. The macro's area is its
# outline.
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]

set result {}
set moved {}
set pin ""
set related ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    set related ""
  } elseif {[regexp {^(\s*)area : [0-9.]+\s*;?\s*$} $line -> indent]} {
    set line [format "%sarea : %.4f;" $indent $area]
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> indices]} {
    set indices [split [string map {" " ""} $indices] ,]
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values] && [dict exists $arrivals [list $pin $related $type $table]]} {
    lassign [dict get $arrivals [list $pin $related $type $table]] arrival load
    set arrival [expr {$arrival * [dict get $units $time_unit]}]
    set load [expr {$load * [dict get $units $load_unit]}]
    set values [split $values ,]
    set shift [expr {$arrival - [interpolate $indices $values $load]}]
    set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
    lappend moved [list $pin $related $type $table] $shift
  }
  lappend result $line
}
set missing {}
foreach key [dict keys $arrivals] {
  if {![dict exists $moved $key]} {
    lappend missing $key
  }
}
if {[llength $missing] > 0} {
  error "views: [llength $missing] output arrivals have no arc in $output, [lindex $missing 0] first"
}
set channel [open $output w]
puts $channel [join $result "\n"]
close $channel
set shifts [dict values $moved]
set loads [lsort -unique [lmap value [dict values $arrivals] {format %.3f [expr {[lindex $value 1] * [dict get $units $load_unit]}]}]]
puts [format "views: %d output tables moved to the arrival at %s %s, by %.3f to %.3f %s, area %.4f um2" [llength $shifts] \
  [join $loads /] $load_unit [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] $time_unit $area]
