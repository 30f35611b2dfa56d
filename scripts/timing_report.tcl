# Worst setup paths of a flow database, by endpoint group, for the run records

source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(TIMING_DB)
load_design [file tail $database] [file rootname [file tail $database]].sdc
if {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_tns
report_wns
report_worst_slack -min

# Worst endpoints
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end

# Worst paths in full
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Registers to RAM inputs and RAM outputs to registers
set rams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
report_checks -path_delay max -to [get_pins -of_objects $rams -filter "direction == input"] -format end -group_path_count 3
report_checks -path_delay max -from [get_pins -of_objects $rams -filter "direction == output"] -format end -group_path_count 3
report_checks -path_delay min -to [get_pins -of_objects $rams -filter "direction == input"] -format end -group_path_count 3
