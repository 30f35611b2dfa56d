# Instances, pins and ports of a database as a table, for eco/cone_patch.py

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_TABLE) w]
fconfigure $out -translation lf

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [join [list I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$master getType]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $name] \t]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list B [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
}
close $out
