# Slice placement report: slot table (SLICE_SLOTS) against a later database (SLICE_DB)

set limit_um 2.0

if {[info exists ::env(SLICE_SLOTS)]} {
  set table_path $::env(SLICE_SLOTS)
} else {
  set table_path $::env(RESULTS_DIR)/slice_slots.tsv
}
if {![file readable $table_path]} {
  puts "Slice report: FAIL, no slot table at $table_path"
  exit 1
}
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(SLICE_DB)] || ![file readable $::env(SLICE_DB)]} {
    puts "Slice report: FAIL, SLICE_DB must name a readable database"
    exit 1
  }
  read_db $::env(SLICE_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances by plain name
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# Compare
set table [open $table_path r]
gets $table header
set count 0
set missing {}
set worst {}
set sum 0.0
set groups [dict create]
set rows {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name slot_x slot_y
  incr count
  if {![dict exists $by_name $name]} {
    lappend missing $name
    lappend rows [list $name $slot_x $slot_y - - - missing]
    continue
  }
  set box [[dict get $by_name $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {hypot($x - $slot_x, $y - $slot_y)}]
  set sum [expr {$sum + $distance}]
  lappend worst [list $distance $name $slot_x $slot_y $x $y]
  lappend rows [list $name $slot_x $slot_y [format %.3f $x] [format %.3f $y] [format %.3f $distance] \
    [expr {$distance > $limit_um ? "beyond" : "within"}]]
  regsub {^u_lane\[\d+\]} $name {u_lane[*]} group
  regsub {\[\d+\][^\[]*$} $group {} group
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 0.0]
  }
  lassign [dict get $groups $group] flops over largest
  incr flops
  if {$distance > $limit_um} {
    incr over
  }
  dict set groups $group [list $flops $over [expr {max($largest, $distance)}]]
}
close $table

if {$count == 0} {
  puts "Slice report: FAIL, the slot table $table_path lists no registers"
  exit 1
}

# Report
set worst [lsort -real -decreasing -index 0 $worst]
set over 0
foreach entry $worst {
  if {[lindex $entry 0] > $limit_um} {
    incr over
  }
}
puts "Slice report: [$block getName] against $table_path"
puts [format "%-28s %6s %6s %9s" group flops over "worst um"]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] flops group_over largest
  puts [format "%-28s %6d %6d %9.3f" $group $flops $group_over $largest]
}
set summary [format "%d registers, %d missing, %d beyond %.1f um, mean %.3f um, worst %.3f um" \
  $count [llength $missing] $over $limit_um [expr {$sum / max(1, $count - [llength $missing])}] \
  [expr {[llength $worst] > 0 ? [lindex $worst 0 0] : 0.0}]]
puts "Slice report: $summary"
foreach entry [lrange $worst 0 [expr {max(0, min($over, 10) - 1)}]] {
  lassign $entry distance name slot_x slot_y x y
  puts [format "  %-40s slot (%.3f, %.3f) now (%.3f, %.3f) %.3f um" $name $slot_x $slot_y $x $y $distance]
}
foreach name [lrange $missing 0 9] {
  puts "  missing: $name"
}

# Slot table and placement, one line a register
if {[info exists ::env(SLICE_REPORT)]} {
  set database [expr {[info exists ::env(SLICE_DB)] ? [file tail $::env(SLICE_DB)] : "the open database"}]
  set report [open $::env(SLICE_REPORT) w]
  puts $report "# Written by flow/floorplan/slice_report.tcl: slots from [file tail $table_path] against $database of [$block getName]"
  puts $report "# $summary, [expr {$over > 0 || [llength $missing] > 0 ? "FAIL" : "PASS"}]"
  puts $report [join {register slot_x_um slot_y_um x_um y_um distance_um verdict} \t]
  foreach row $rows {
    puts $report [join $row \t]
  }
  close $report
  puts "Slice report: table in $::env(SLICE_REPORT)"
}

if {$over > 0 || [llength $missing] > 0} {
  puts "Slice report: FAIL"
  exit 1
}
puts "Slice report: PASS"
