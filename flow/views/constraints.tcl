# Hand-off constraints of one mode, resolved against the final database

source [file join [file dirname [info script]] load.tcl]

set output [view_setting VIEW_FILE]
set source [view_setting VIEW_SDC]

# Both corners are loaded as in the flow, because the port budgets take
# their reference register from the clock arrival at every corner. The
# arrivals need the extracted wires, so the SPEF is read before the
# constraints.
read_corner_libraries {slow fast}
read_view_database
foreach corner {slow fast} {
  read_spef -corner $corner [view_setting VIEW_SPEF]
}

# The source constraints measure the port budgets with a helper of the
# sign-off tool. Written out, they name the reference register instead, so
# the top level can read them without it.
read_sdc $source
write_sdc -no_timestamp $output.body
set channel [open $output.body]
set body [read $channel]
close $channel
file delete $output.body
set channel [open $output w]
puts $channel "# [[ord::get_db_block] getName] constraints, mode [file rootname [file tail $source]], written from [file tail [view_setting VIEW_DB]]"
puts -nonewline $channel $body
close $channel
