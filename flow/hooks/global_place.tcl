# After global placement: lane slices, spare cells, scan chains and the macro and supply checks

source $::env(PROJECT_DIR)/flow/floorplan/slice_place.tcl
source $::env(PROJECT_DIR)/flow/place/spares.tcl
source $::env(PROJECT_DIR)/flow/scan/scan_stitch.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Macros
# Every macro must be fixed on the manufacturing grid, inside the core and
# clear of the others.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    utl::error FLW 931 "Macro $name is not fixed."
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 932 "Macro $name is off the manufacturing grid."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 933 "Macro $name reaches outside the core."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      utl::error FLW 934 "Macro $name overlaps [$other getName]."
    }
  }
}

# Supplies
# Port, scan and repair buffers added since the grid was built need their
# supply pins connected.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 935 "[llength $floating] supply pins are on no net, for example [lindex $floating 0]."
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
