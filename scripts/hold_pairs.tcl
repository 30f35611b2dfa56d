# Hold buffers of a routed database by the clock groups that they serve, at FF

set clock_names {clk cfg_clk}

proc fail {message} {
  puts "FAIL $message"
  puts "Hold pairs: FAIL"
  exit 1
}

# Inputs
# Every input is checked before the database is read, so that a bad one
# fails in seconds.
foreach {variable what} {HOLD_PAIRS_DB database HOLD_PAIRS_SPEF SPEF FLOW_SDC constraints} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "input: $variable must name the $what"
  }
  if {![file readable $::env($variable)]} {
    fail "input: $variable $::env($variable) is not readable"
  }
}
if {![info exists ::env(FAST_LIB_FILES)] || [llength $::env(FAST_LIB_FILES)] == 0} {
  fail "input: FAST_LIB_FILES is not set, so the FF libraries are unknown (run through the flow's make run)"
}
foreach library $::env(FAST_LIB_FILES) {
  if {![file readable $library]} {
    fail "input: library $library is not readable"
  }
}
if {![info exists ::env(HOLD_SLACK_MARGIN)] || ![string is double -strict $::env(HOLD_SLACK_MARGIN)]} {
  fail "input: HOLD_SLACK_MARGIN is not a number, so the repair margin is unknown"
}
set margin $::env(HOLD_SLACK_MARGIN)
set chains_path ""
if {[info exists ::env(HOLD_PAIRS_CHAINS)] && $::env(HOLD_PAIRS_CHAINS) ne ""} {
  set chains_path $::env(HOLD_PAIRS_CHAINS)
  if {![file readable $chains_path]} {
    fail "input: HOLD_PAIRS_CHAINS $chains_path is not readable"
  }
}
if {[info exists ::env(HOLD_PAIRS_REPORT)] && $::env(HOLD_PAIRS_REPORT) ne ""} {
  set report_path $::env(HOLD_PAIRS_REPORT)
} else {
  set report_path $::env(REPORTS_DIR)/hold_pairs.tsv
}

# Scan chains
set chain_of [dict create]
if {$chains_path ne ""} {
  set table [open $chains_path]
  set lines [split [string trimright [read $table] \n] \n]
  close $table
  if {[lindex $lines 0] ne "chain\tposition\tinstance"} {
    fail "input: $chains_path does not start with the header chain, position, instance"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 0]]
        || ![string is integer -strict [lindex $fields 1]]} {
      fail "input: unparsed line in $chains_path: $line"
    }
    dict set chain_of [string map {\\ {}} [lindex $fields 2]] [lindex $fields 0]
  }
  if {[dict size $chain_of] == 0} {
    fail "input: $chains_path lists no flop"
  }
}

# Libraries of FF only
if {[info exists ::env(PLATFORM_TCL)] && [file readable $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach library [lsort -unique $::env(FAST_LIB_FILES)] {
  read_liberty $library
}
read_db $::env(HOLD_PAIRS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "input: $::env(HOLD_PAIRS_DB) holds no design"
}

# Constraints with the built tree
# STA warns on every path between clk and cfg_clk that the two share no
# period, some thousands of lines, so that message is kept out of the log.
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_PAIRS_SPEF)

# Clock groups
# Each clock net gets the nearest clock gate or local buffer above it, or
# "-" above them all. The walk runs through every cell of the tree and stops
# at the registers and the SRAMs.
set head_of [dict create]
foreach name $clock_names {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $name is missing or unconnected"
  }
  set net [$bterm getNet]
  dict set head_of [$net getName] -
  set pending [list [list $net -]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current head
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set below $head
      if {[string match ICG* [$master getName]] || [regexp "^${name}_local_\\d+\$" [$inst getName]]} {
        set below [string map {\\ {}} [$inst getName]]
      } elseif {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $head_of [$next getName]]} {
          dict set head_of [$next getName] $below
          lappend pending [list $next $below]
        }
      }
    }
  }
}

set heads [lsearch -all -inline -not -exact [lsort -unique [dict values $head_of]] -]
if {[llength $heads] == 0} {
  fail "no clock gate or local buffer on the clock trees"
}

# Clock pin latency, midway between early and late as sign-off takes it
set latency_of [dict create]
proc latency {pin} {
  upvar #0 latency_of latency_of
  set pin_name [get_full_name $pin]
  if {![dict exists $latency_of $pin_name]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      fail "clock pin $pin_name has no arrival"
    }
    dict set latency_of $pin_name [expr {($early + $late) / 2.0}]
  }
  return [dict get $latency_of $pin_name]
}

# Port budgets count from the mean latency of a clock's registers, so that
# mean stands for the clock pin behind a port.
set mean_latency [dict create]
foreach name $clock_names {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set sum [expr {$sum + [latency $pin]}]
    incr count
  }
  if {$count == 0} {
    fail "clock $name reaches no register"
  }
  dict set mean_latency $name [expr {$sum / $count}]
}

# Clock side of a path end
# Returns the head, the leaf net, the clock pin and its latency. A port
# takes its own name as head and leaf and the mean latency of its clock.
proc clock_side {object clock_name} {
  upvar #0 head_of head_of mean_latency mean_latency
  set name [get_full_name $object]
  if {[string first / $name] < 0} {
    if {![dict exists $mean_latency $clock_name]} {
      fail "port $name is timed against $clock_name, no clock of this report"
    }
    return [list $name $name - [dict get $mean_latency $clock_name] port]
  }
  set inst [[sta::sta_to_db_pin $object] getInst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $head_of [$net getName]]} {
      set clock_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      return [list [dict get $head_of [$net getName]] [string map {\\ {}} [$net getName]] [get_full_name $clock_pin] \
        [latency $clock_pin] register]
    }
  }
  fail "[$inst getName] has no pin on a clock tree"
}

# Pins behind a hold buffer, as scripts/hold_buffers.tcl walks them
proc reached_pins {buffer} {
  set kinds {}
  set pins {}
  set pending [list [[$buffer findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend kinds port
      lappend pins [list [get_full_name [get_ports [$bterm getName]]] port]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend kinds ram
        lappend pins [list [get_full_name [get_pins $pin]] ram]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend kinds scan
        lappend pins [list [get_full_name [get_pins $pin]] scan]
      } else {
        lappend kinds logic
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
          lappend pins [list [get_full_name [get_pins $pin]] logic]
        }
      }
    }
  }
  return [list [lsort -unique $kinds] [lsort -unique $pins]]
}

# Hold buffers and their kinds
set buffers {}
set kind_of [dict create]
set direct_of [dict create]
set unclassified {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
    lappend unclassified "$name ([[$inst getMaster] getName]) is no buffer"
    continue
  }
  lassign [reached_pins $inst] kinds pins
  if {"scan" in $kinds} {
    set kind scan
  } elseif {"ram" in $kinds} {
    set kind ram
  } elseif {"logic" in $kinds || "port" in $kinds} {
    set kind functional
  } else {
    lappend unclassified "$name reaches no pin"
    continue
  }
  lappend buffers $name
  dict set kind_of $name $kind
  dict set direct_of $name $pins
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] hold buffers have no kind, for example [lindex $unclassified 0]"
}
if {[llength $buffers] == 0} {
  puts "No hold buffer in [file tail $::env(HOLD_PAIRS_DB)]."
}

# Path records
# The next search frees the paths of the one before, so each path is read
# into a record at once. Hold buffers on the path count with their cell delay
# and the wire that leads into them.
proc path_record {path} {
  if {[catch {
    set record [dict create endpoint [get_full_name [get_property $path endpoint]] \
      slack [get_property $path slack] \
      launch_clock [get_property [get_property $path startpoint_clock] name] \
      capture_clock [get_property [get_property $path endpoint_clock] name] \
      start [get_property $path startpoint]]
    set capture [get_property $path endpoint_clock_pin]
    if {$capture eq "" || $capture eq "NULL"} {
      set capture [get_property $path endpoint]
    }
    dict set record capture $capture
  } message]} {
    fail "a hold path has no clock at one end ($message)"
  }
  if {![string is double -strict [dict get $record slack]]} {
    fail "the hold path to [dict get $record endpoint] has no slack"
  }
  set arrivals {}
  set buffers {}
  set buffer_delay 0.0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> buffer] && [llength $arrivals] >= 2} {
      lappend buffers $buffer
      set buffer_delay [expr {$buffer_delay + $arrival - [lindex $arrivals end-1]}]
    }
    lappend arrivals $arrival
  }
  dict set record buffers $buffers
  dict set record buffer_delay $buffer_delay
  return $record
}

# Worst hold path of every endpoint
# One search gives the worst min path of each endpoint. A buffer serves the
# endpoints whose worst path runs through it, which takes in the registers
# that it reaches through logic as well as those behind further buffers.
set path_of [dict create]
set served [dict create]
set timed 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set record [path_record $path]
  set endpoint [dict get $record endpoint]
  dict set path_of $endpoint $record
  foreach buffer [dict get $record buffers] {
    dict lappend served $buffer $endpoint
  }
  incr timed
}

# A pin that a buffer reaches through buffers alone must have a path of its
# own, and a buffer on no endpoint's worst path takes the endpoint of the
# worst path through it.
set endpoints_of [dict create]
set through_searches 0
foreach buffer $buffers {
  set ends {}
  if {[dict exists $served $buffer]} {
    set ends [dict get $served $buffer]
  }
  foreach entry [dict get $direct_of $buffer] {
    set pin [lindex $entry 0]
    if {![dict exists $path_of $pin]} {
      set found [find_timing_paths -path_delay min -to [get_pins $pin]]
      if {[llength $found] == 0} {
        fail "endpoint $pin behind $buffer has no hold path"
      }
      dict set path_of $pin [path_record [lindex $found 0]]
    }
    lappend ends $pin
  }
  if {[llength $ends] == 0} {
    incr through_searches
    set found [find_timing_paths -path_delay min -through [get_pins $buffer/Y]]
    if {[llength $found] == 0} {
      fail "no hold path runs through $buffer"
    }
    set record [path_record [lindex $found 0]]
    set endpoint [dict get $record endpoint]
    if {![dict exists $path_of $endpoint]} {
      dict set path_of $endpoint $record
    }
    lappend ends $endpoint
  }
  dict set endpoints_of $buffer [lsort -unique $ends]
}

# Endpoints
# Skew is capture latency minus launch latency, and the zero-skew slack is
# the slack now, less the hold buffers on the path, plus the skew.
set endpoint_rows [dict create]
foreach endpoint [lsort -unique [concat {*}[dict values $endpoints_of]]] {
  set record [dict get $path_of $endpoint]
  set slack [dict get $record slack]
  set buffer_delay [dict get $record buffer_delay]
  set on_path [llength [dict get $record buffers]]
  set start [get_full_name [dict get $record start]]
  lassign [clock_side [dict get $record start] [dict get $record launch_clock]] \
    launch_head launch_leaf launch_pin launch_latency launch_kind
  lassign [clock_side [dict get $record capture] [dict get $record capture_clock]] \
    capture_head capture_leaf capture_pin capture_latency

  if {$launch_kind eq "port"} {
    set class "from port"
  } elseif {[string first / $endpoint] < 0} {
    set class "to port"
  } elseif {$launch_leaf eq $capture_leaf} {
    set class "same leaf"
  } elseif {$launch_head eq $capture_head} {
    set class "same group"
  } else {
    set class "between groups"
  }
  set skew [expr {$capture_latency - $launch_latency}]
  set intrinsic [expr {$slack - $buffer_delay + $skew}]
  dict set endpoint_rows $endpoint [dict create class $class start $start slack $slack skew $skew \
    buffer_delay $buffer_delay on_path $on_path intrinsic $intrinsic \
    launch_head $launch_head launch_leaf $launch_leaf launch_pin $launch_pin launch_latency $launch_latency \
    capture_head $capture_head capture_leaf $capture_leaf capture_pin $capture_pin capture_latency $capture_latency]
}

# Buffers
# A buffer serving several endpoints takes the class of the one with the
# least zero-skew slack among those of its own kind (SI pins for scan-in,
# macro pins for RAM input). It counts as explained by skew only when every
# endpoint that it serves keeps the margin with a perfect tree.
set classes {"same leaf" "same group" "between groups" "from port" "to port"}
set kinds {scan ram functional}
set kind_titles {scan scan-in ram "RAM input" functional functional}
set buffer_rows [dict create]
foreach buffer $buffers {
  set ends [dict get $endpoints_of $buffer]
  set own {}
  foreach entry [dict get $direct_of $buffer] {
    if {[lindex $entry 1] eq [dict get $kind_of $buffer]} {
      lappend own [lindex $entry 0]
    }
  }
  if {[llength $own] == 0} {
    set own $ends
  }
  set governing ""
  foreach endpoint $own {
    if {$governing eq "" || [dict get $endpoint_rows $endpoint intrinsic] < [dict get $endpoint_rows $governing intrinsic]} {
      set governing $endpoint
    }
  }
  set explained 1
  set endpoint_classes {}
  foreach endpoint $ends {
    if {[dict get $endpoint_rows $endpoint intrinsic] < $margin} {
      set explained 0
    }
    lappend endpoint_classes [dict get $endpoint_rows $endpoint class]
  }
  set class [dict get $endpoint_rows $governing class]
  if {$class ni $classes} {
    fail "$buffer has no class"
  }
  dict set buffer_rows $buffer [dict create governing $governing class $class explained $explained \
    mixed [expr {[llength [lsort -unique $endpoint_classes]] > 1}] endpoints [llength $ends]]
}

# Totals by class and kind
proc count {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set totals [dict create]
set explained_totals [dict create]
set mixed_count 0
set explained_count 0
foreach buffer $buffers {
  set row [dict get $buffer_rows $buffer]
  set key [list [dict get $row class] [dict get $kind_of $buffer]]
  dict incr totals $key
  if {[dict get $row explained]} {
    dict incr explained_totals $key
    incr explained_count
  }
  incr mixed_count [dict get $row mixed]
}
# Pairs of launch and capture heads
set pairs [dict create]
foreach buffer $buffers {
  set row [dict get $buffer_rows $buffer]
  set endpoint [dict get $row governing]
  set key [list [dict get $endpoint_rows $endpoint launch_head] [dict get $endpoint_rows $endpoint capture_head]]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [dict create buffers 0 explained 0 endpoints {}]
  }
  dict update pairs $key entry {
    dict incr entry buffers
    dict incr entry explained [dict get $row explained]
    dict set entry endpoints $endpoint 1
  }
}
set pair_rows {}
dict for {key entry} $pairs {
  set sum 0.0
  foreach endpoint [dict keys [dict get $entry endpoints]] {
    set sum [expr {$sum + [dict get $endpoint_rows $endpoint skew]}]
  }
  set endpoint_count [dict size [dict get $entry endpoints]]
  lappend pair_rows [list {*}$key [dict get $entry buffers] $endpoint_count \
    [expr {$sum / $endpoint_count}] [dict get $entry explained]]
}
set pair_rows [lsort -integer -decreasing -index 2 [lsort -index 0 [lsort -index 1 $pair_rows]]]

# Scan-in buffers by chain
proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

set chain_rows [dict create]
set chain_lines {}
if {$chains_path ne ""} {
  foreach buffer $buffers {
    if {[dict get $kind_of $buffer] ne "scan"} {
      continue
    }
    set row [dict get $buffer_rows $buffer]
    set flop [instance_of [dict get $row governing]]
    if {![dict exists $chain_of $flop]} {
      fail "scan flop $flop behind $buffer is on no chain of $chains_path"
    }
    set chain [dict get $chain_of $flop]
    if {![dict exists $chain_rows $chain]} {
      dict set chain_rows $chain [dict create buffers 0 "same leaf" 0 "same group" 0 "between groups" 0 "from port" 0 "to port" 0 explained 0]
    }
    dict update chain_rows $chain entry {
      dict incr entry buffers
      dict incr entry explained [dict get $row explained]
      dict incr entry [dict get $row class]
    }
  }
}

# RAM-input buffers by SRAM
# The lead is the mean latency of the launching registers less the latency
# of the SRAM's clock pin.
set ram_rows [dict create]
foreach buffer $buffers {
  if {[dict get $kind_of $buffer] ne "ram"} {
    continue
  }
  set row [dict get $buffer_rows $buffer]
  set endpoint [dict get $row governing]
  set sram [instance_of $endpoint]
  if {![dict exists $ram_rows $sram]} {
    dict set ram_rows $sram [dict create buffers 0 explained 0 endpoints {} launches {}]
  }
  dict update ram_rows $sram entry {
    dict incr entry buffers
    dict incr entry explained [dict get $row explained]
    dict set entry endpoints $endpoint 1
    if {[dict get $endpoint_rows $endpoint launch_pin] ne "-"} {
      dict set entry launches [dict get $endpoint_rows $endpoint launch_pin] \
        [dict get $endpoint_rows $endpoint launch_latency]
    }
  }
}

# Log
set database [file tail $::env(HOLD_PAIRS_DB)]
puts ""
puts "Hold pairs: [llength $buffers] hold buffers of $database at FF ([llength [lsort -unique $::env(FAST_LIB_FILES)]] libraries),\
  SPEF [file tail $::env(HOLD_PAIRS_SPEF)], [dict size $endpoint_rows] endpoints served,\
  $timed endpoints timed, $through_searches buffers on no endpoint's worst path"
puts "[llength $heads] clock groups: [llength [lsearch -all $heads *_local_*]] local buffers, the others clock gates."
puts [format "Repair margin %.1f ps. Mean register latency: %s." $margin \
  [join [lmap name $clock_names {format "%s %.1f ps" $name [dict get $mean_latency $name]}] ", "]]

puts ""
puts "By class and kind (explained by skew in brackets)"
puts [format "%-16s %14s %14s %14s %14s" class scan-in "RAM input" functional total]
foreach class $classes {
  set line [format "%-16s" $class]
  set sum 0
  set sum_explained 0
  foreach kind $kinds {
    set n [count $totals [list $class $kind]]
    set e [count $explained_totals [list $class $kind]]
    append line [format " %14s" "$n ($e)"]
    incr sum $n
    incr sum_explained $e
  }
  puts "$line [format %14s "$sum ($sum_explained)"]"
}
set line [format "%-16s" total]
foreach kind $kinds {
  set n 0
  set e 0
  foreach class $classes {
    incr n [count $totals [list $class $kind]]
    incr e [count $explained_totals [list $class $kind]]
  }
  append line [format " %14s" "$n ($e)"]
}
puts "$line [format %14s "[llength $buffers] ($explained_count)"]"
puts "$mixed_count buffers serve endpoints of more than one class."
puts [format "Explained by skew: %d of %d hold buffers (%.1f%%)." $explained_count [llength $buffers] \
  [expr {[llength $buffers] ? 100.0 * $explained_count / [llength $buffers] : 0}]]
puts "This is an estimate: an endpoint's slack less its hold buffers' delay plus its skew must reach the margin\
  for every endpoint that a buffer serves. Derates and reconvergence are taken as they stand."

set pair_lines 30
puts ""
puts "Pairs of launch and capture heads, the first $pair_lines of [llength $pair_rows]"
puts [format "%-58s %-58s %7s %9s %9s %9s" launch capture buffers endpoints "skew ps" explained]
foreach row [lrange $pair_rows 0 [expr {$pair_lines - 1}]] {
  puts [format "%-58s %-58s %7d %9d %9.1f %9d" {*}$row]
}

puts ""
if {$chains_path eq ""} {
  puts "Scan-in buffers by chain: not made, HOLD_PAIRS_CHAINS names no chain table"
} else {
  puts "Scan-in buffers by chain ([file tail $chains_path]), other leaf counting those in the same group too"
  puts [format "%5s %8s %10s %11s %12s %10s %10s" chain buffers "same leaf" "other leaf" "other group" "from port" explained]
  foreach chain [lsort -integer [dict keys $chain_rows]] {
    set entry [dict get $chain_rows $chain]
    set other_group [dict get $entry "between groups"]
    set other_leaf [expr {$other_group + [dict get $entry "same group"]}]
    set line [list $chain [dict get $entry buffers] [dict get $entry "same leaf"] $other_leaf $other_group \
      [dict get $entry "from port"] [dict get $entry explained]]
    lappend chain_lines $line
    puts [format "%5s %8d %10d %11d %12d %10d %10d" {*}$line]
  }
  set sums [lrepeat 6 0]
  foreach line $chain_lines {
    set sums [lmap sum $sums value [lrange $line 1 end] {expr {$sum + $value}}]
  }
  puts [format "%5s %8d %10d %11d %12d %10d %10d" all {*}$sums]
}

puts ""
puts "RAM-input buffers by SRAM, latency at FF"
puts [format "%-36s %8s %9s %10s %10s %9s %10s" SRAM buffers endpoints "clock ps" "launch ps" "lead ps" explained]
set ram_lines {}
foreach sram [lsort [dict keys $ram_rows]] {
  set entry [dict get $ram_rows $sram]
  set clock_latency [dict get $endpoint_rows [lindex [dict keys [dict get $entry endpoints]] 0] capture_latency]
  set launches [dict values [dict get $entry launches]]
  if {[llength $launches]} {
    set launch_mean [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
    set lead [format %.1f [expr {$launch_mean - $clock_latency}]]
    set launch_mean [format %.1f $launch_mean]
  } else {
    set launch_mean -
    set lead -
  }
  set line [list $sram [dict get $entry buffers] [dict size [dict get $entry endpoints]] \
    [format %.1f $clock_latency] $launch_mean $lead [dict get $entry explained]]
  lappend ram_lines $line
  puts [format "%-36s %8d %9d %10s %10s %9s %10d" {*}$line]
}

# Tables
set report [open $report_path w]
puts $report "# Written by scripts/hold_pairs.tcl from $database at FF, SPEF [file tail $::env(HOLD_PAIRS_SPEF)],\
  repair margin $margin ps, latency midway between early and late"
puts $report [join {table class_or_launch kind_or_capture buffers endpoints skew_ps explained} \t]
foreach class $classes {
  foreach kind $kinds {
    puts $report [join [list totals $class [dict get $kind_titles $kind] [count $totals [list $class $kind]] - - \
      [count $explained_totals [list $class $kind]]] \t]
  }
}
foreach row $pair_rows {
  lassign $row launch capture count endpoint_count skew explained
  puts $report [join [list pair $launch $capture $count $endpoint_count [format %.1f $skew] $explained] \t]
}
close $report

set chain_path [file rootname $report_path]_chains.tsv
set report [open $chain_path w]
puts $report [join {chain buffers same_leaf other_leaf other_group from_port explained} \t]
foreach line $chain_lines {
  puts $report [join $line \t]
}
close $report

set ram_path [file rootname $report_path]_ram.tsv
set report [open $ram_path w]
puts $report [join {sram buffers endpoints clock_ps launch_ps lead_ps explained} \t]
foreach line $ram_lines {
  puts $report [join $line \t]
}
close $report

set buffer_path [file rootname $report_path]_buffers.tsv
set report [open $buffer_path w]
puts $report [join {buffer kind class explained endpoints endpoint startpoint launch_head launch_leaf capture_head capture_leaf\
  slack_ps hold_buffers_on_path buffer_delay_ps skew_ps zero_skew_slack_ps} \t]
foreach buffer $buffers {
  set row [dict get $buffer_rows $buffer]
  set endpoint [dict get $row governing]
  set entry [dict get $endpoint_rows $endpoint]
  puts $report [join [list $buffer [dict get $kind_titles [dict get $kind_of $buffer]] [dict get $row class] \
    [dict get $row explained] [dict get $row endpoints] $endpoint [dict get $entry start] \
    [dict get $entry launch_head] [dict get $entry launch_leaf] [dict get $entry capture_head] [dict get $entry capture_leaf] \
    [format %.1f [dict get $entry slack]] [dict get $entry on_path] [format %.1f [dict get $entry buffer_delay]] \
    [format %.1f [dict get $entry skew]] [format %.1f [dict get $entry intrinsic]]] \t]
}
close $report
puts ""
puts "Hold pairs: tables in $report_path, $chain_path, $ram_path and $buffer_path"
puts "Hold pairs: PASS"
