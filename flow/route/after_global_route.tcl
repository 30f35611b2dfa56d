# After global routing: congestion map for the run record

# The map is a record, not a check, so a failure to write it only warns.
set congestion_map $::env(REPORTS_DIR)/congestion_map.csv
if {[catch {gui::dump_heatmap Routing $congestion_map} message]} {
  utl::warn FLW 951 "No congestion map written: $message"
} else {
  utl::info FLW 952 "Congestion map written to $congestion_map."
}
