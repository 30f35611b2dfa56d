# Hand-off views: settings, libraries and the database

proc view_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
  return $::env($name)
}

# Libraries by corner
proc read_corner_libraries {corners} {
  if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach file [view_setting [string toupper $corner]_LIB_FILES] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Constraints without some of their commands
# The lines are dropped from a copy, which is read and deleted. Each dropped
# command must stand on one line.
proc read_constraints_without {source commands scratch} {
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel
  set pattern "^\\s*([join $commands |])\\M"
  set kept {}
  foreach line $lines {
    if {![regexp $pattern $line]} {
      lappend kept $line
    } elseif {[string index [string trimright $line] end] eq "\\"} {
      error "views: $source continues a [lindex $line 0] line, which cannot be dropped alone"
    }
  }
  set channel [open $scratch w]
  puts $channel [join $kept "\n"]
  close $channel
  puts "views: [file tail $source] read without its [expr {[llength $lines] - [llength $kept]}] [join $commands {, }] lines"
  read_sdc $scratch
  file delete $scratch
}

# The stage number in the file name tells whether the clock tree is built,
# as in the flow's own scripts. The constraints propagate the clocks then.
proc read_view_database {} {
  set database [view_setting VIEW_DB]
  if {![regexp {^(\d+)_} [file tail $database] -> stage]} {
    error "views: $database is not named after a flow stage"
  }
  read_db $database
  set ::clock_tree_built [expr {$stage >= 4}]
}

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
