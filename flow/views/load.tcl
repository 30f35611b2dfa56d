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

# The stage number in the file name tells whether the clock tree is built,
# as in the flow's own scripts. The constraints propagate the clocks then.
proc read_view_database {} {
  set database [view_setting VIEW_DB]
  if {![regexp {^([1-6])_} [file tail $database] -> stage]} {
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
