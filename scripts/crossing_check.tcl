# Exceptions between clk and cfg_clk against the crossing registers of a database

proc fail_setup {message} {
  puts "FAIL setup: $message"
  puts "Crossing check: FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_setup "$name is not set"
  }
  return $::env($name)
}

# Inputs
set database [setting CROSSING_DB]
set sdc [setting CROSSING_SDC]
set mode [file rootname [file tail $sdc]]
set list_path [expr {[info exists ::env(CROSSING_LIST)] ? $::env(CROSSING_LIST) : ""}]
set plant_bad [expr {[info exists ::env(CROSSING_BAD)] && $::env(CROSSING_BAD) eq "1"}]
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    fail_setup "$file is not readable"
  }
}
if {![regexp {([1-6])_[^/]*\.odb$} $database -> stage]} {
  fail_setup "$database is not named after a flow stage"
}
if {[llength [setting SLOW_LIB_FILES]] == 0} {
  fail_setup "SLOW_LIB_FILES is empty (run through the flow's make run)"
}

# Crossing registers, by their RTL names in the flat netlist
set crossing_roles {
  toggle  {^u_cmd_cdc\.(cmd_req|cmd_ack|cmd_receiver_ready|status_req|status_ack|status_receiver_ready)$}
  hold    {^u_cmd_cdc\.(clk_cmd_data|status_hold)\[[0-9]+\]$}
  first   {^u_cmd_cdc\.u_(cmd_req|cmd_ack|status_req|status_ack)_sync\.meta(\[[0-9]+\])?$}
  capture {^(u_seq\.queue_slot_[01]|u_cmd_cdc\.cfg_status)\[[0-9]+\]$}
  reset   {^u_(clk|cfg)_reset(_clk|_cfg)?_sync\.meta$}
}
set reset_ports {rst_n cfg_rst_n}

# The register's name without the suffix that synthesis appends (cmd_req$_SDFFE_PP0P_)
proc register_name {instance_name} {
  regsub {\$.*$} $instance_name {} name
  return $name
}

proc role_of {pin} {
  if {[$pin is_top_level_port]} {
    if {[get_full_name $pin] in $::reset_ports} {
      return reset_port
    }
    return port
  }
  set name [register_name [get_full_name [$pin instance]]]
  foreach {role pattern} $::crossing_roles {
    if {[regexp $pattern $name]} {
      return $role
    }
  }
  return other
}

# Exceptions as the SDC gives them
# Every set_max_delay and set_false_path is noted with its -from, -to and -through objects on its way to the timer.
set exceptions {}
proc note_exception {command arguments} {
  set place [file tail [info script]]
  if {[info exists ::sta::include_line]} {
    append place ":$::sta::include_line"
  }
  set entry [dict create command $command text $command place $place from {} to {} through {}]
  set key ""
  foreach word $arguments {
    if {$key ne ""} {
      dict lappend entry $key {*}$word
      set key ""
      continue
    }
    switch -glob -- $word {
      -from - -rise_from - -fall_from { set key from }
      -to - -rise_to - -fall_to { set key to }
      -through - -rise_through - -fall_through { set key through }
      default { dict append entry text " $word" }
    }
  }
  lappend ::exceptions $entry
}
rename ::set_max_delay {}
proc ::set_max_delay {args} {
  note_exception set_max_delay $args
  eval [linsert $args 0 ::sta::set_max_delay]
}
rename ::set_false_path {}
proc ::set_false_path {args} {
  note_exception set_false_path $args
  eval [linsert $args 0 ::sta::set_false_path]
}
set clock_groups {}
rename ::set_clock_groups {}
proc ::set_clock_groups {args} {
  lappend ::clock_groups $args
  eval [linsert $args 0 ::sta::set_clock_groups]
}

# Design
if {[info exists ::env(PLATFORM_TCL)] && [file readable $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $sdc

# Clock gates held in test
# The kit's ICG model puts a condition on the CLK to GCLK arcs that the timer reads as false while SE is held high, so the flops behind a gate lose their clock in shift. The gates pass the clock either way, so this session holds their SE low instead.
set held_gates {}
set gate_note ""
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set test_pin [get_pins -of_objects $gate -filter "name == SE"]
  if {[sta::pin_sim_logic_value $test_pin] eq "1"} {
    lappend held_gates $test_pin
  }
}
if {[llength $held_gates] > 0} {
  set_case_analysis 0 $held_gates
  set gate_note "[llength $held_gates] clock gates have SE held high, and are taken as passing the clock"
}

set failures 0
proc verdict {item ok message} {
  upvar #0 failures failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $message"
  if {!$ok} {
    incr failures
  }
}

# Bad input
# A cfg_clk register is wired straight into a clk register through a new buffer, in this session only.
if {$plant_bad} {
  set source [get_cells -quiet {u_regs.reg_ack$*}]
  set sink [get_pins -quiet {u_seq.queue_write$*/D}]
  if {[llength $source] != 1 || [llength $sink] != 1} {
    fail_setup "the bad input needs u_regs.reg_ack and u_seq.queue_write"
  }
  set source_pin [lindex [get_pins -of_objects $source -filter "direction == output"] 0]
  set source_net [get_nets -of_objects $source_pin]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] crossing_check_bad]
  set bad_net [odb::dbNet_create $block crossing_check_bad_net]
  set sink_term [$block findITerm [get_full_name $sink]]
  $sink_term disconnect
  $sink_term connect $bad_net
  [$buffer findITerm A] connect [$block findNet [get_full_name $source_net]]
  [$buffer findITerm Y] connect $bad_net
  if {[get_full_name [get_nets -of_objects $sink]] ne "crossing_check_bad_net"} {
    fail_setup "the bad input was not wired"
  }
  puts "Bad input: [get_full_name $source_pin] -> crossing_check_bad (BUFx2) -> [get_full_name $sink]"
}

puts "Crossing check, mode $mode, database [file tail $database], constraints [file tail $sdc]"
if {$gate_note ne ""} {
  puts "Note: $gate_note"
}

# Paths of an exception
# One path to each endpoint, as a start and end pin, since a path found goes stale with the next search. A set_max_delay keeps the path delays that it sets. A hold false path leaves no hold check to time, so its setup paths stand for it, and any hold path still timed there is returned apart.
proc path_pins {path_end} {
  return [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
}

proc exception_paths {entry} {
  set options [list -unconstrained -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach key {from to} {
    if {[llength [dict get $entry $key]] > 0} {
      lappend options -$key [dict get $entry $key]
    }
  }
  foreach through [dict get $entry through] {
    lappend options -through $through
  }
  set found {}
  set hold_timed {}
  if {[string match "*-hold*" [dict get $entry text]]} {
    foreach path_end [find_timing_paths -path_delay max {*}$options] {
      lappend found [path_pins $path_end]
    }
    foreach path_end [find_timing_paths -path_delay min {*}$options] {
      if {![$path_end is_unconstrained]} {
        lappend hold_timed [path_pins $path_end]
      }
    }
  } else {
    foreach path_end [find_timing_paths -path_delay max {*}$options] {
      if {[$path_end is_path_delay]} {
        lappend found [path_pins $path_end]
      }
    }
  }
  return [list $found $hold_timed]
}

# Bus bits in one line each, for the record
proc compact {names} {
  set groups [dict create]
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.*)\[([0-9]+)\](.*)$} $name -> head bit tail]} {
      dict lappend groups "$head\[*\]$tail" $bit
    } else {
      dict set groups $name {}
    }
  }
  set lines {}
  dict for {group bits} $groups {
    if {[llength $bits] == 0} {
      lappend lines $group
    } else {
      lappend lines "$group  ([llength $bits] bits, [tcl::mathfunc::min {*}$bits] to [tcl::mathfunc::max {*}$bits])"
    }
  }
  return $lines
}

proc object_summary {objects} {
  if {[llength $objects] == 0} {
    return "(any)"
  }
  set names [lmap object $objects {
    expr {[catch {get_full_name $object} name] ? "clock [get_name $object]" : $name}
  }]
  return "[llength $names]: [join [compact $names] {, }]"
}

# Expected pairs
# Toggles go only into first stages, held words only into capture registers of the same bit, and the reset ports only into reset first stages.
proc pair_ok {start_role end_role start_name end_name} {
  switch -- $start_role {
    toggle { return [expr {$end_role eq "first"}] }
    reset_port { return [expr {$end_role eq "reset"}] }
    hold {
      regexp {\[([0-9]+)\]$} $start_name -> start_bit
      regexp {\[([0-9]+)\]$} $end_name -> end_bit
      return [expr {$end_role eq "capture" && $start_bit == $end_bit}]
    }
  }
  return 0
}

# Exceptions by group
set crossing_exceptions {}
set listed {}
set excepted_endpoints [dict create]
set index 0
foreach entry $exceptions {
  incr index
  set text [dict get $entry text]
  set crossing [expr {[string match "*-ignore_clock_latency*" $text] || [string match "*-hold*" $text]}]
  puts ""
  puts "Exception $index ([dict get $entry place]): $text"
  puts "  from [object_summary [dict get $entry from]]"
  puts "  to [object_summary [dict get $entry to]]"
  if {[llength [dict get $entry through]] > 0} {
    puts "  through [object_summary [dict get $entry through]]"
  }
  if {!$crossing} {
    # A full false path hides its paths from the search below, so it may name input ports only.
    set named [concat [dict get $entry from] [dict get $entry to] [dict get $entry through]]
    set ports_only [expr {[llength $named] > 0}]
    foreach object $named {
      if {[sta::object_type $object] ne "Port"} {
        set ports_only 0
      }
    }
    if {[dict get $entry command] eq "set_false_path"} {
      verdict "exception $index cut" $ports_only "a full false path [expr {$ports_only ? "from ports only" : "that names clocks or inner objects"}]"
    } else {
      puts "  not a crossing or reset exception, not judged here"
    }
    continue
  }
  lappend crossing_exceptions $index
  set hold [string match "*-hold*" $text]
  lassign [exception_paths $entry] path_ends hold_timed
  set endpoints {}
  set bypassed {}
  set wrong {}
  foreach pins $path_ends {
    lassign $pins start_pin end_pin
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    lappend endpoints $end_name
    lappend listed [list $mode $index [dict get $entry command] $start_name $end_name]
    dict lappend excepted_endpoints $end_name $index
    set start_role [role_of $start_pin]
    set end_role [role_of $end_pin]
    if {[pair_ok $start_role $end_role [register_name $start_name] [register_name [get_full_name [$end_pin instance]]]]} {
      continue
    }
    if {$start_role eq "toggle"} {
      lappend bypassed [list $start_name $end_name]
    } else {
      lappend wrong "$start_name ($start_role) -> $end_name ($end_role)"
    }
  }
  puts "  endpoints ([llength $endpoints], [expr {$hold ? "hold not timed" : "bounded"}]):"
  foreach line [compact $endpoints] {
    puts "    $line"
  }
  verdict "exception $index matches" [expr {[llength $path_ends] > 0}] "[llength $path_ends] endpoints in $mode"
  if {$hold} {
    verdict "exception $index hold" [expr {[llength $hold_timed] == 0}] "[llength $hold_timed] hold paths still timed"
  }
  verdict "exception $index pairs" [expr {[llength $wrong] == 0}] \
    "[expr {[llength $path_ends] - [llength $wrong] - [llength $bypassed]}] crossing pairs, [llength $bypassed] toggle paths past a first stage (see bypass), [llength $wrong] others"
  foreach line [lrange $wrong 0 19] {
    puts "    not a crossing pair: $line"
  }
  dict set ::bypass_candidates $index $bypassed
}

# Every path between the clocks
# With the exceptions read, each path between clk and cfg_clk is either one that they cover or a timed path. A timed one means logic that crosses outside the listed crossings, and an unconstrained one means a blanket cut.
set timed_crossings {}
set open_crossings {}
set stray_exceptions {}
foreach {launch capture} {cfg_clk clk clk cfg_clk} {
  set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -unconstrained -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set counts [dict create excepted 0 timed 0 unconstrained 0]
  foreach path_end $path_ends {
    set end_name [get_full_name [get_property $path_end endpoint]]
    set start_name [get_full_name [get_property $path_end startpoint]]
    if {[$path_end is_unconstrained]} {
      dict incr counts unconstrained
      lappend open_crossings "$start_name -> $end_name"
    } elseif {[$path_end is_path_delay]} {
      dict incr counts excepted
      if {![dict exists $excepted_endpoints $end_name]} {
        lappend stray_exceptions "$start_name -> $end_name"
      }
    } else {
      dict incr counts timed
      lappend timed_crossings [list $start_name $end_name [get_property $path_end slack]]
    }
  }
  puts ""
  puts "$launch to $capture, max paths: [dict get $counts excepted] excepted, [dict get $counts timed] timed, [dict get $counts unconstrained] unconstrained endpoints"
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -unconstrained \
    -group_path_count 3 -format end
}
verdict "unconstrained" [expr {[llength $open_crossings] == 0}] "[llength $open_crossings] unconstrained paths between the clocks"
foreach line [lrange $open_crossings 0 19] {
  puts "    unconstrained: $line"
}
verdict "outside exceptions" [expr {[llength $stray_exceptions] == 0}] \
  "[llength $stray_exceptions] excepted paths between the clocks that no crossing exception covers"
foreach line [lrange $stray_exceptions 0 19] {
  puts "    excepted elsewhere: $line"
}
verdict "unsynchronized" [expr {[llength $timed_crossings] == 0}] \
  "[llength $timed_crossings] timed paths between the clocks outside the crossings"
foreach item [lrange $timed_crossings 0 19] {
  lassign $item start_name end_name slack
  puts "    timed crossing: $start_name -> $end_name, slack [format %.1f $slack] ps"
}
if {[llength $timed_crossings] > 0} {
  lassign [lindex $timed_crossings 0] start_name end_name
  report_checks -from [get_pins $start_name] -to [get_pins $end_name] -path_delay max -format full_clock_expanded
}

# Synchronizer bypass
# A toggle may reach past its first stage only through the scan_mode bypass of g2d_sync. With scan_mode held low those paths must be gone. This comes last because the case analysis stays.
set bypass_total 0
dict for {index bypassed} [expr {[info exists bypass_candidates] ? $bypass_candidates : {}}] {
  incr bypass_total [llength $bypassed]
}
if {$bypass_total > 0} {
  set bypass_ends {}
  dict for {index bypassed} $bypass_candidates {
    foreach item $bypassed {
      lassign $item start_name end_name
      lappend bypass_ends [list $start_name $end_name]
    }
  }
  set bypass_ends [lsort -unique $bypass_ends]
  set_case_analysis 0 [get_ports scan_mode]
  set still {}
  foreach pair $bypass_ends {
    lassign $pair start_name end_name
    set start [get_cells [get_full_name [[get_pins $start_name] instance]]]
    set paths [find_timing_paths -from $start -to [get_pins $end_name] -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      lappend still "$start_name -> $end_name"
    }
  }
  puts ""
  puts "Toggle paths past the first stages, through the bypass (scan_mode high in $mode): [llength $bypass_ends]"
  foreach line [compact [lsort -unique [lmap pair $bypass_ends {lindex $pair 1}]]] {
    puts "    $line"
  }
  verdict "bypass" [expr {[llength $still] == 0}] \
    "[llength $bypass_ends] toggle paths past a first stage, [llength $still] of them left with scan_mode low"
  foreach line [lrange $still 0 19] {
    puts "    not through the bypass: $line"
  }
}

# Totals
verdict "clock groups" [expr {[llength $clock_groups] == 0}] "[llength $clock_groups] set_clock_groups, which would cut the crossings"
set endpoint_count [dict size $excepted_endpoints]
puts ""
puts "Excepted endpoints in $mode: $endpoint_count, by [llength $crossing_exceptions] crossing and reset exceptions"
verdict "exceptions read" [expr {[llength $crossing_exceptions] > 0}] "[llength $crossing_exceptions] crossing and reset exceptions in [file tail $sdc]"
if {$list_path ne ""} {
  set stream [open $list_path w]
  puts $stream "mode\texception\tcommand\tstartpoint\tendpoint"
  foreach row $listed {
    puts $stream [join $row "\t"]
  }
  close $stream
  puts "Endpoint list: $list_path"
}
puts "Crossing check: [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]
