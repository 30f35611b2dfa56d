# Timing model check: a Liberty view against the block's own port timing at its corner

source [file join [file dirname [info script]] load.tcl]

# Arcs must agree within 1 ps. The arcs of run two_lanes agree to 0.001 ps,
# 1 ps is far below the smallest figure the top level budgets with (8 ps of
# hold uncertainty), and a wrong corner, SPEF or constraint file moves arcs
# by tens of ps.
set tolerance 1.0
set failures 0
proc verdict {item ok message} {
  upvar #0 failures failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $message"
  if {!$ok} {
    incr failures
  }
}
proc finish {} {
  upvar #0 failures failures
  puts "Timing model check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

foreach name {VIEW_DB VIEW_FILE VIEW_SPEF VIEW_SDC VIEW_CORNER} {
  if {![info exists ::env($name)] || ($name ne "VIEW_CORNER" && ![file readable $::env($name)])} {
    verdict setup 0 "$name must name a readable file or a corner"
    finish
  }
}
set view $::env(VIEW_FILE)

# Model
# Every timing group is read. A type or table that is not compared below
# fails the check rather than pass unread.
set compared {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}
set tables {rise_constraint fall_constraint cell_rise cell_fall}
set model [dict create]
set directions [dict create]
set unread {}
set channel [open $view]
set text [read $channel]
close $channel
set units [dict create ps 1e-12 ns 1e-9 fF 1e-15 pF 1e-12]
if {![regexp -line {^\s*time_unit\s*:\s*"1(\w+)";} $text -> time_unit] || ![dict exists $units $time_unit] ||
    ![regexp -line {^\s*capacitive_load_unit\s*\(1,(\w+)\);} $text -> load_unit] || ![dict exists $units $load_unit]} {
  verdict units 0 "no time or load unit that this check knows in $view"
  finish
}
set pin ""
set type ""
set table ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction] && $pin ne ""} {
    dict set directions $pin $direction
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {$type ni $compared} {
      lappend unread "$pin $type"
    }
  } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
    set indices {}
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> indices]} {
    set indices [lmap value [split $indices ,] {expr {[string trim $value] * [dict get $units $load_unit]}}]
  } elseif {[regexp {^\s*index_[2-9]\(} $line]} {
    lappend unread "$pin $type $table with a second index"
  } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> values] && $table in $tables && $type in $compared} {
    set values [lmap value [split $values ,] {expr {[string trim $value] * [dict get $units $time_unit]}}]
    if {[llength $values] != max(1, [llength $indices])} {
      lappend unread "$pin $type $table with [llength $values] values"
      continue
    }
    set from [expr {[string match *_clock_tree_path $type] ? $pin : $related}]
    dict set model [list $pin $from $type $table] [list $indices $values]
  } elseif {[regexp {^\s*(min_pulse_width|minimum_period|min_period)\M} $line]} {
    lappend unread "$pin [string trim $line]"
  }
}
verdict "view contents" [expr {[llength $unread] == 0 && [dict size $model] > 0}] \
  "[dict size $model] arcs read from [file tail $view], [llength $unread] groups not compared[expr {[llength $unread] ? " ([join [lrange $unread 0 2] {; }])" : ""}]"

# Block
# The block is timed at the view's corner alone, with the view's SPEF and
# constraints, and each arc is measured as write_timing_model defines it.
# write_timing_model leaves the derates out of every arc, so the block is
# timed without them too.
read_corner_libraries $::env(VIEW_CORNER)
read_view_database
read_constraints_without $::env(VIEW_SDC) {set_driving_cell set_input_delay set_output_delay} $view.sdc
read_spef $::env(VIEW_SPEF)
unset_timing_derate
set time_scale [sta::unit_scale time]
set block [dict create]
proc keep {key value side} {
  upvar #0 block block
  if {![dict exists $block $key] || ($side eq "max" ? $value > [dict get $block $key] : $value < [dict get $block $key])} {
    dict set block $key $value
  }
}

# SRAM pins
# The SRAMs have only a typical view, so an arc that starts or ends at one is
# an estimate.
proc is_sram {pin} {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}
set sram_ends {}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && $name ni $clock_ports} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
}

# Clock tree
# The earliest and the latest insertion over all register clock pins, the
# SRAMs included
set sinks [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach rf {rise fall} {
    set edge [expr {[$clock time $rf] / $time_scale}]
    foreach side {min max} {
      set key [list $name $name ${side}_clock_tree_path cell_$rf]
      foreach pin [all_registers -clock_pins -clock $name] {
        set insertion [expr {([get_property $pin arrival_${side}_$rf] - $edge) * $time_scale}]
        if {![dict exists $block $key] || ($side eq "max" ? $insertion > [dict get $block $key] : $insertion < [dict get $block $key])} {
          dict set block $key $insertion
          dict set sinks $key [get_full_name $pin]
        }
      }
    }
  }
}

# Inputs
# Setup is the latest arrival from the port at a register, less the clock's
# insertion there, plus the setup time, and hold the insertion less the
# earliest arrival, plus the hold time. The default arrival clock launches
# every input at 0, as in write_timing_model, so one search from the port
# reaches the registers of both clocks.
sta::set_use_default_arrival_clock 1
set_input_delay 0 [get_ports $inputs]
set feedthroughs {}
foreach name $inputs {
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      if {[$end is_output_delay]} {
        lappend feedthroughs "$name to [get_full_name [get_property $end endpoint]]"
        continue
      }
      if {[is_sram [get_property $end endpoint]]} {
        lappend sram_ends "$name to [get_full_name [get_property $end endpoint]]"
      }
      set side [$end min_max]
      set edge [expr {[[$end target_clk_edge] transition] in {rise ^} ? "rising" : "falling"}]
      set type [expr {$side eq "max" ? "setup_$edge" : "hold_$edge"}]
      set arrival [$end data_arrival_time]
      set insertion [$end target_clk_delay]
      keep [list $name [get_name [$end target_clk]] $type ${rf}_constraint] \
        [expr {$side eq "max" ? $arrival - $insertion + [$end margin] : $insertion - $arrival + [$end margin]}] max
    }
  }
}

# Outputs
# Clock-to-output is the latest arrival at the port after the launching
# edge, at the load of the constraints. Each clock in turn captures every
# output at 0, from its own launches only.
set earliest [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_output_delay 0 -clock $clock_name [get_ports $outputs]
  foreach name $outputs {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -from [get_clocks $clock_name] -${rf}_to [get_ports $name] -path_delay min_max \
          -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        if {[is_sram [get_property $end startpoint]]} {
          lappend sram_ends "[get_full_name [get_property $end startpoint]] to $name"
        }
        set key [list $name $clock_name rising_edge cell_$rf]
        if {[$end min_max] eq "max"} {
          keep $key [$end data_arrival_time] max
        } else {
          dict set earliest $key [$end data_arrival_time]
        }
      }
    }
  }
  unset_output_delay -clock $clock_name [get_ports $outputs]
}
set loads [dict create]
foreach name $outputs {
  dict set loads $name [sta::port_ext_pin_cap [get_ports $name] max]
}

# Compare
proc interpolate {indices values at} {
  if {[llength $indices] == 0} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $indices] - 2 && $at > [lindex $indices $i+1]} {
    incr i
  }
  lassign [lrange $indices $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set classes {
  setup {setup_rising setup_falling}
  hold {hold_rising hold_falling}
  clock-to-output {rising_edge falling_edge}
  "clock tree" {min_clock_tree_path max_clock_tree_path}
}
foreach {class types} $classes {
  set count 0
  set worst 0
  set worst_key ""
  set off {}
  set model_only {}
  set block_only {}
  dict for {key table} $model {
    if {[lindex $key 2] ni $types} {
      continue
    }
    incr count
    if {![dict exists $block $key]} {
      lappend model_only $key
      continue
    }
    lassign $table indices values
    set load [expr {[dict exists $loads [lindex $key 0]] ? [dict get $loads [lindex $key 0]] : 0}]
    set difference [expr {abs([interpolate $indices $values $load] - [dict get $block $key])}]
    if {$difference >= $worst} {
      set worst $difference
      set worst_key $key
    }
    if {$difference > $tolerance * 1e-12} {
      lappend off "[join [lrange $key 0 3] { }] [ps [interpolate $indices $values $load]] against [ps [dict get $block $key]]"
    }
  }
  dict for {key value} $block {
    if {[lindex $key 2] in $types && ![dict exists $model $key]} {
      lappend block_only $key
    }
  }
  set notes [list "[expr {$count - [llength $model_only] - [llength $off]}] of $count arcs within $tolerance ps of the block, worst [ps $worst] ps[expr {$worst_key ne "" ? " ([join $worst_key { }])" : ""}]"]
  if {[llength $off]} {
    lappend notes "[llength $off] beyond: [join [lrange $off 0 2] {; }]"
  }
  if {[llength $model_only]} {
    lappend notes "[llength $model_only] not timed in the block: [join [lrange $model_only 0 2] {; }]"
  }
  if {[llength $block_only]} {
    lappend notes "[llength $block_only] timed in the block without an arc: [join [lrange $block_only 0 2] {; }]"
  }
  verdict $class [expr {$count > 0 && [llength $off] == 0 && [llength $model_only] == 0 && [llength $block_only] == 0}] [join $notes ", "]
}

verdict feedthroughs [expr {[llength $feedthroughs] == 0}] \
  "[llength $feedthroughs] paths from an input to an output, which the view would need as combinational arcs[expr {[llength $feedthroughs] ? " ([join [lrange [lsort -unique $feedthroughs] 0 2] {, }])" : ""}]"

# Ports
set ports [concat $clock_ports $inputs $outputs]
set wrong {}
foreach name $ports {
  set wanted [expr {$name in $outputs ? "output" : "input"}]
  if {![dict exists $directions $name] || [dict get $directions $name] ne $wanted} {
    lappend wrong "$name ($wanted)"
  }
}
set others {}
foreach name [dict keys $directions] {
  if {$name ni $ports} {
    lappend others $name
  }
}
verdict ports [expr {[llength $wrong] == 0}] \
  "[expr {[llength $ports] - [llength $wrong]}] of [llength $ports] ports in the view with their direction[expr {[llength $wrong] ? ", missing or turned: [join [lrange $wrong 0 2] {, }]" : ""}][expr {[llength $others] ? ", and pins [join $others {, }] that are no port of the netlist" : ""}]"

# The single clock-to-output arc is the latest arrival. How much earlier an
# output can change is reported for the top level's hold checks.
set spread 0
dict for {key value} $earliest {
  if {[dict exists $block $key]} {
    set spread [expr {max($spread, [dict get $block $key] - $value)}]
  }
}
puts "NOTE earliest output change up to [ps $spread] ps before its clock-to-output arc"
dict for {key pin} $sinks {
  puts "NOTE [join [lrange $key 0 3] { }] [ps [dict get $block $key]] ps at $pin[expr {[is_sram [sta::find_pin $pin]] ? " (SRAM)" : ""}]"
}
puts "NOTE [llength [lsort -unique $sram_ends]] port paths start or end at an SRAM[expr {[llength $sram_ends] ? " ([join [lrange [lsort -unique $sram_ends] 0 2] {, }])" : ""}]"

finish
