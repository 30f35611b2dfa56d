# Replaces every flop with its SDFH scan twin and ties SE to scan_en

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Yosys maps flops to DFFHQN (DFFHQx4 is barred, since it has no scan twin).
# SDFH has the same QN output, so only SE and SI are new. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every other sequential cell would be left out of the chains.
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  utl::error FLW 901 "[llength $left] flops have no scan twin, for example [lindex $left 0]"
}
utl::info FLW 902 "Swapped $swapped flops for scan flops."

# Constraints
# The flow read the SDC before this hook, and the exceptions that name the
# crossing flops lost them with the swap. The flow writes its canonical SDC
# next, so the constraints are cleared and read again on the scan flops.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
