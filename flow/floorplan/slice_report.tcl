# Slice placement report: slot table (SLICE_SLOTS) against a later database (SLICE_DB)

set limit_um 2.0

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SLICE_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(SLICE_SLOTS)]} {
  set table_path $::env(SLICE_SLOTS)
} else {
  set table_path $::env(RESULTS_DIR)/slice_slots.tsv
}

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
while {[gets $table line] >= 0} {
  lassign [split $line \t] name slot_x slot_y
  incr count
  if {![dict exists $by_name $name]} {
    lappend missing $name
    continue
  }
  set box [[dict get $by_name $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {hypot($x - $slot_x, $y - $slot_y)}]
  set sum [expr {$sum + $distance}]
  lappend worst [list $distance $name $slot_x $slot_y $x $y]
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
puts [format "Slice report: %d registers, %d missing, %d beyond %.1f um, mean %.3f um, worst %.3f um" \
  $count [llength $missing] $over $limit_um [expr {$sum / max(1, $count - [llength $missing])}] \
  [expr {[llength $worst] > 0 ? [lindex $worst 0 0] : 0.0}]]
foreach entry [lrange $worst 0 [expr {max(0, min($over, 10) - 1)}]] {
  lassign $entry distance name slot_x slot_y x y
  puts [format "  %-40s slot (%.3f, %.3f) now (%.3f, %.3f) %.3f um" $name $slot_x $slot_y $x $y $distance]
}
foreach name [lrange $missing 0 9] {
  puts "  missing: $name"
}

if {$over > 0 || [llength $missing] > 0} {
  puts "Slice report: FAIL"
  exit 1
}
puts "Slice report: PASS"
