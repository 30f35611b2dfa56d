# Parasitics of the routed block from the kit's extraction rules

source [file join [file dirname [info script]] load.tcl]

set output [view_setting VIEW_FILE]
read_view_database
set block [ord::get_db_block]

set wired [routed_nets $block]
if {$wired == 0} {
  error "views: [view_setting VIEW_DB] has no routed net to extract"
}

# Rules
# The kit has one rule file, and it holds a single density model, which is
# the only extraction corner. The SPEF written here so serves both Liberty
# corners. A file with more models would need a SPEF per corner.
set rules [glob -nocomplain -directory [view_setting PLATFORM_DIR] *.rules]
if {[llength $rules] != 1} {
  error "views: expected one extraction rule file in [view_setting PLATFORM_DIR], found [llength $rules]"
}
set rules [lindex $rules 0]
set channel [open $rules]
set models [regexp -all -line {^\s*DensityModel\s+\d+} [read $channel]]
close $channel
if {$models != 1} {
  error "views: [file tail $rules] holds $models extraction models, so each corner needs its own SPEF"
}

# Cut resistance
# The flow's parasitic estimate scales the cut resistances (flow/rc.tcl), and
# the database keeps the scaled values. The extractor reads them too, which
# put 44% more resistance on a net than sign-off's extraction on run closure,
# so the platform's values are set again first. The SS libraries only give
# the command units for that.
read_corner_libraries slow
source [file join [view_setting PLATFORM_DIR] setRC.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $output
puts "views: $wired routed nets extracted with [file tail $rules], its one model"
