# Cells and the wires of the listed nets of a database, for region_picture.py

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TABLE) w]

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [join [list cell [$inst getName] [[$inst getMaster] getType] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set listing [open $::env(PICTURE_NETS)]
while {[gets $listing name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        puts $out [join [list wire $name [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
      }
    }
  }
}
close $listing
close $out
