# The router's checker on a database, in a session of its own
#
# CHECK_BOXES names a file of boxes in database units, one a line; without
# it the whole die is checked. A finding on the edge between two boxes is
# written once for each, and the reader counts it once.

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_BOXES)]} {
  set handle [open $::env(CHECK_BOXES)]
  set boxes [split [string trim [read $handle]] \n]
  close $handle
} else {
  set die [[ord::get_db_block] getDieArea]
  set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}
set report [open $::env(CHECK_REPORT) w]
set part $::env(CHECK_REPORT).part
foreach box $boxes {
  if {[llength $box] != 4} {
    utl::error FLW 993 "Checker: '$box' is not a box."
  }
  drt::check_drc -box $box -output_file $part
  set handle [open $part]
  puts -nonewline $report [read $handle]
  close $handle
}
file delete $part
close $report
utl::info FLW 994 "Checked [llength $boxes] boxes."
