# Parasitics of the routed block from the kit's extraction rules

source [file join [file dirname [info script]] load.tcl]

set output [view_setting VIEW_FILE]
read_view_database
set block [ord::get_db_block]

set wired [routed_nets $block]
if {$wired == 0} {
  error "views: [view_setting VIEW_DB] has no routed net to extract"
}

# The kit has one rule file with a single model, so the same SPEF serves
# both corners.
set rules [glob -nocomplain -directory [view_setting PLATFORM_DIR] *.rules]
if {[llength $rules] != 1} {
  error "views: expected one extraction rule file in [view_setting PLATFORM_DIR], found [llength $rules]"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [lindex $rules 0]
write_spef $output
puts "views: $wired routed nets extracted with [lindex $rules 0]"
