# Setup slack at the global-route estimate against extraction, and R and C per layer

proc fail {message} {
  puts "FAIL correlation: $message"
  exit 1
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> found]} {
    fail "no parasitic annotation summary"
  }
  return $found
}

# Inputs
foreach name {CORRELATION_DB CORRELATION_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name must name a readable file"
  }
}
if {![info exists ::env(SLOW_LIB_FILES)] || [llength $::env(SLOW_LIB_FILES)] == 0} {
  fail "SLOW_LIB_FILES is not set, so the SS libraries are unknown (run through the flow's make run)"
}
set sdc_file $::env(PROJECT_DIR)/flow/sdc/func.sdc
if {[info exists ::env(CORRELATION_SDC)]} {
  set sdc_file $::env(CORRELATION_SDC)
}
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set rc_file $::env(LAYER_PARASITICS_FILE)
} else {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
}
if {[info exists ::env(CORRELATION_RC)]} {
  set rc_file $::env(CORRELATION_RC)
}
set rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(CORRELATION_RULES)]} {
  set rules_file $::env(CORRELATION_RULES)
}
foreach file [list $sdc_file $rc_file $rules_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set estimate global_routing
if {[info exists ::env(CORRELATION_ESTIMATE)]} {
  set estimate $::env(CORRELATION_ESTIMATE)
}
if {$estimate ni {global_routing placement}} {
  fail "CORRELATION_ESTIMATE is $estimate, wanted global_routing or placement"
}
set count 20
if {[info exists ::env(CORRELATION_COUNT)]} {
  set count $::env(CORRELATION_COUNT)
}
set layers {M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6}

# Extraction rules
# Each layer needs its RESOVER table, whose first row gives the resistance,
# and its OVER 0 table, whose rows give coupling and fringe capacitance by
# spacing. The table's closest spacing and the double of it (the spacing of
# the tree's non-default rule) are both shown, with a neighbour either side.
set rules [open $rules_file]
set lines [split [read $rules] \n]
close $rules
set rule_values [dict create]
foreach layer $layers {
  set number [string range $layer 1 end]
  set at [lsearch -exact $lines "Metal $number RESOVER 0"]
  if {$at < 0 || ![regexp {^DIST count (\d+)} [lindex $lines [expr {$at + 1}]] -> rows] || $rows == 0} {
    fail "$rules_file has no RESOVER 0 table for $layer"
  }
  dict set rule_values $layer resistance [expr {[lindex [lindex $lines [expr {$at + 2}]] 3] * 1e3}]

  set at [lsearch -exact $lines "Metal $number OVER 0"]
  if {$at < 0 || ![regexp {^DIST count (\d+)} [lindex $lines [expr {$at + 1}]] -> rows] || $rows < 2} {
    fail "$rules_file has no OVER 0 table for $layer"
  }
  set table [lrange $lines [expr {$at + 2}] [expr {$at + 1 + $rows}]]
  lassign [lindex $table 0] closest coupling fringe
  dict set rule_values $layer closest $closest
  dict set rule_values $layer near [expr {(2 * $coupling + $fringe) * 1e3}]
  dict set rule_values $layer far ""
  foreach row $table {
    lassign $row spacing coupling fringe
    if {abs($spacing - 2 * $closest) < 1e-6} {
      dict set rule_values $layer far [expr {(2 * $coupling + $fringe) * 1e3}]
    }
  }
}

# Design
foreach library [lsort -unique $::env(SLOW_LIB_FILES)] {
  read_liberty $library
}
read_db $::env(CORRELATION_DB)
if {![grt::have_routes]} {
  fail "$::env(CORRELATION_DB) holds no global routes"
}
source $rc_file
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]

# Extracted parasitics
# The SPEF of the routed database fits this one, because routing and fill
# leave every signal net as global routing found it.
if {[catch {read_spef $::env(CORRELATION_SPEF)} message]} {
  fail "cannot read $::env(CORRELATION_SPEF): $message"
}
set extracted_unannotated [unannotated_drivers]
set ::clock_tree_built 1
read_sdc $sdc_file

set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {$count * 10}] -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
if {[llength $ends] == 0} {
  fail "no setup endpoints with extracted parasitics"
}
set extracted_worst [expr {[sta::worst_slack_cmd max] * 1e12}]

# Estimated parasitics
# The SDC is read again so that the port budgets follow the estimated tree.
# Drivers without a load have neither, and every other driver must have both.
estimate_parasitics -$estimate
set estimated_unannotated [unannotated_drivers]
if {$extracted_unannotated > $estimated_unannotated} {
  fail "[expr {$extracted_unannotated - $estimated_unannotated}] drivers have an estimate but no extracted parasitics, so the SPEF is not of this netlist"
}
read_sdc $sdc_file
set estimated_worst [expr {[sta::worst_slack_cmd max] * 1e12}]

# Slack per endpoint
set rows {}
foreach entry $ends {
  lassign $entry pin extracted
  set target [get_pins -quiet $pin]
  if {$target eq ""} {
    set target [get_ports $pin]
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $target] 0]
  if {$path_end eq ""} {
    fail "no estimated setup path to $pin"
  }
  set estimated [expr {[$path_end slack] * 1e12}]
  lappend rows [list $pin $estimated $extracted [expr {$extracted - $estimated}]]
}

puts ""
puts "Setup slack at SS (ps), $estimate estimate with $rc_file"
puts [format "%-64s %10s %10s %10s" endpoint estimated extracted difference]
foreach row $rows {
  puts [format "%-64s %10.2f %10.2f %10.2f" {*}$row]
}
set differences [lsort -real [lmap row $rows {lindex $row 3}]]
puts [format "Difference over %d endpoints: worst %.2f, median %.2f, mean %.2f, best %.2f" \
  [llength $differences] [lindex $differences 0] [lindex $differences [expr {[llength $differences] / 2}]] \
  [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] [lindex $differences end]]
puts [format "Worst setup slack of the design: estimated %.2f, extracted %.2f" $estimated_worst $extracted_worst]

# R and C per layer
puts ""
puts [format "%-6s %12s %12s %12s %12s %12s" layer "R estimate" "R rules" "C estimate" "C rules" "C rules 2s"]
puts [format "%-6s %12s %12s %12s %12s %12s" "" "(ohm/um)" "(ohm/um)" "(fF/um)" "(fF/um)" "(fF/um)"]
foreach layer $layers {
  set db_layer [$tech findLayer $layer]
  set far [dict get $rule_values $layer far]
  if {$far ne ""} {
    set far [format %.4f $far]
  } else {
    set far -
  }
  puts [format "%-6s %12.2f %12.2f %12.4f %12.4f %12s" $layer \
    [expr {[est::layer_resistance $db_layer $scene] * 1e-6}] [dict get $rule_values $layer resistance] \
    [expr {[est::layer_capacitance $db_layer $scene] * 1e9}] [dict get $rule_values $layer near] $far]
}
foreach via $vias {
  puts [format "%-6s %12.2f %12s" $via [expr {[est::layer_resistance [$tech findLayer $via] $scene]}] "-"]
}
puts [format "%-6s %12.2f %12s %12.4f" signal [expr {[est::wire_signal_resistance $scene] * 1e-6}] "-" \
  [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
puts [format "%-6s %12.2f %12s %12.4f" clock [expr {[est::wire_clk_resistance $scene] * 1e-6}] "-" \
  [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
