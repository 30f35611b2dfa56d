# Reference table of a release's macros and M7 obstructions, for the floorplan check

source [file join [file dirname [info script]] check_setup.tcl]

require_files {REFERENCE_DB} "Macro reference"
foreach name {REFERENCE_TABLE REFERENCE_SOURCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name must be set"
    puts "Macro reference: FAIL"
    exit 1
  }
}
read_block $::env(REFERENCE_DB)

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Macros
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  lappend rows [list macro [string map {\\ {}} [$inst getName]] [$master getName] - [$inst getOrient] \
    [microns $x] [microns $y] [microns [$box xMax]] [microns [$box yMax]]]
}
set macro_count [llength $rows]
set rows [lsort -index 1 $rows]

# M7 obstructions
# Named A, B and C from west to east, after the macro columns that they serve.
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$macro_count != 9 || [llength $boxes] != 3} {
  puts "FAIL reference: $macro_count macros and [llength $boxes] M7 obstructions in $::env(REFERENCE_DB), wanted 9 and 3"
  puts "Macro reference: FAIL"
  exit 1
}
foreach box [lsort -integer -index 0 $boxes] name {A B C} {
  lappend rows [list strip $name - M7 - {*}[lmap value $box {microns $value}]]
}

set channel [open $::env(REFERENCE_TABLE) w]
puts $channel "# Written by scripts/macro_reference.tcl from $::env(REFERENCE_SOURCE)"
puts $channel [join {kind name master layer orientation xlo_um ylo_um xhi_um yhi_um} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "Macro reference: $macro_count macros and [llength $boxes] M7 obstructions written to $::env(REFERENCE_TABLE)"
