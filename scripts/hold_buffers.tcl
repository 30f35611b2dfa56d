# Hold buffers of a database, by the kind of pin that they delay

proc fail {message} {
  puts "FAIL $message"
  puts "Hold buffers: FAIL"
  exit 1
}

# Inputs
if {![info exists ::env(HOLD_DB)] || ![file readable $::env(HOLD_DB)]} {
  fail "HOLD_DB must name a readable database"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(HOLD_DB) holds no design"
}

# Pins behind a buffer
# The walk goes on through further buffers, since repair strings hold
# buffers one after another and may have left a wire buffer among them.
proc reached_pins {buffer} {
  set kinds {}
  set pending [list [[$buffer findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      lappend kinds port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend kinds ram
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend kinds scan
      } else {
        lappend kinds logic
      }
    }
  }
  return [lsort -unique $kinds]
}

# Hold buffers
# repair_timing names each hold buffer hold<N>. A buffer that reaches an SI
# pin counts as scan-in, else one that reaches a RAM input as RAM input, and
# every other as functional. Mixed ones also reach pins of a later kind. All
# repair counts every buffer under a name that the resizer gives, port
# buffers included.
set counts [dict create scan 0 ram 0 functional 0]
set mixed [dict create scan 0 ram 0 functional 0]
set unclassified {}
set repair_buffers 0
set cells 0
set logical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $logical $master]} {
    dict set logical $master 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] eq "SIGNAL"} {
        dict set logical $master 1
        break
      }
    }
  }
  if {![dict get $logical $master]} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {[regexp {^(hold|place|rebuffer|split|wire|slew|gain|input|output)[0-9]+$} $name]
      && [regexp {^(BUF|HB)} [$master getName]]} {
    incr repair_buffers
  }
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  if {![regexp {^(BUF|HB)} [$master getName]] || [$inst findITerm Y] eq "NULL"} {
    lappend unclassified "$name ([$master getName]) is no buffer"
    continue
  }
  set kinds [reached_pins $inst]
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
  dict incr counts $kind
  if {[llength $kinds] > 1} {
    dict incr mixed $kind
  }
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] hold buffers are not classified, for example [lindex $unclassified 0]"
}
set total [expr {[dict get $counts scan] + [dict get $counts ram] + [dict get $counts functional]}]

# The flow's own count
# Each log's RSZ-0032 lines give the hold buffers inserted in that step. Setup
# repair in a later stage may remove some of them again, so the logs are
# compared with one stage's database only.
if {[info exists ::env(HOLD_LOGS)] && $::env(HOLD_LOGS) ne ""} {
  set inserted 0
  set lines 0
  foreach path $::env(HOLD_LOGS) {
    if {![file readable $path]} {
      fail "log $path cannot be read"
    }
    set log [open $path]
    foreach line [split [read $log] \n] {
      if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
        incr inserted $count
        incr lines
      }
    }
    close $log
  }
  if {$lines == 0} {
    fail "no RSZ-0032 line in $::env(HOLD_LOGS)"
  }
  if {$inserted != $total} {
    fail "the logs report $inserted hold buffers inserted, the database holds $total"
  }
  puts "The logs report $inserted hold buffers inserted, as the database holds."
}

# Report
set titles {scan scan-in ram "RAM input" functional functional}
puts ""
puts "Hold buffers in [file tail $::env(HOLD_DB)], of $cells cells without taps, fill and decap"
puts [format "%-12s %8s %8s" kind buffers mixed]
foreach kind {scan ram functional} {
  puts [format "%-12s %8d %8d" [dict get $titles $kind] [dict get $counts $kind] [dict get $mixed $kind]]
}
puts [format "%-12s %8d %8s   %.1f%% of cells" total $total - [expr {$cells ? 100.0 * $total / $cells : 0}]]
puts [format "%-12s %8d %8s   %.1f%% of cells" "all repair" $repair_buffers - [expr {$cells ? 100.0 * $repair_buffers / $cells : 0}]]

if {[info exists ::env(HOLD_REPORT)]} {
  set report [open $::env(HOLD_REPORT) w]
  puts $report [join {kind buffers mixed} \t]
  foreach kind {scan ram functional} {
    puts $report [join [list [dict get $titles $kind] [dict get $counts $kind] [dict get $mixed $kind]] \t]
  }
  puts $report [join [list total $total -] \t]
  puts $report [join [list "all repair" $repair_buffers -] \t]
  close $report
  puts "Hold buffers: table in $::env(HOLD_REPORT)"
}
puts "Hold buffers: PASS"
