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
set channel [open [view_setting VIEW_SDC]]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set constraints $output.sdc
set channel [open $constraints w]
puts $channel [join $kept "\n"]
close $channel
puts "views: [file tail [view_setting VIEW_SDC]] read without its [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"
read_sdc $constraints
file delete $constraints

# Parasitics
# A routed block reads the SPEF extracted from its wires. A block without
# detailed routing has no extraction, so its wires are estimated from the
# placement, and the model is an estimate.
set wired [routed_nets $block]
if {$wired > 0} {
  read_spef [view_setting VIEW_SPEF]
  puts "views: parasitics from [view_setting VIEW_SPEF] ($wired routed nets)"
  report_parasitic_annotation
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "views: parasitics estimated from the placement, the database has no routed net"
}

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name [file rootname [file tail $output]] -cell_name [$block getName] $output
