# Cells and cell area by unit in a synthesized database

if {![info exists ::env(UNIT_DB)] || $::env(UNIT_DB) eq ""} {
  error "unit_cells: UNIT_DB is not set"
}
if {![file readable $::env(UNIT_DB)]} {
  error "unit_cells: cannot read $::env(UNIT_DB)"
}
odb::read_db [ord::get_db] $::env(UNIT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "unit_cells: $::env(UNIT_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc value {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc cell_area {inst dbu} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

proc data_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers and macros by name
# The page RAMs sit in the top between the unpackers and the source fetch.
# They belong to no unit and start no cone.
set unit_patterns {
  {^u_lane\[(\d+)\]\.}                         lane
  {^u_src_fetch\.}                             src_fetch
  {^u_src_unpack\.}                            src_unpack
  {^u_dst_unpack\.}                            dst_unpack
  {^u_encode\.}                                encode
  {^u_seq\.}                                   seq
  {^u_regs\.}                                  regs
  {^u_cmd_cdc\.}                               crossing
  {^u_(clk|cfg)_reset(_clk|_cfg)?_sync\.}      crossing
  {^u_(src|srch|dst|dsth|out|outh)_skid\.}     skids
  {^u_hdr_(src|dst|out)\.}                     fifos
  {^u_(src|dst)_buf\[\d+\]\.}                  pages
}

set owner [dict create]
set seeds [dict create]
set flops [dict create]
set gates [dict create]
set macro_count 0
set macro_area 0.0
set unmatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set unit ""
  foreach {pattern kind} $unit_patterns {
    if {[regexp $pattern $name -> index]} {
      set unit [expr {$kind eq "lane" ? "lane$index" : $kind}]
      break
    }
  }
  if {$unit eq ""} {
    lappend unmatched "$name ([$master getName])"
    continue
  }
  dict set owner $inst $unit
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [cell_area $inst $dbu]}]
  } elseif {[string match ICG* [$master getName]]} {
    dict incr gates $unit
  } else {
    dict incr flops $unit
  }
  if {$unit ne "pages"} {
    dict lappend seeds $unit $inst
  }
}
if {[llength $unmatched] > 0} {
  error "unit_cells: [llength $unmatched] registers match no unit, for example [lindex $unmatched 0]"
}
if {[dict size $seeds] == 0} {
  error "unit_cells: no registers found in $::env(UNIT_DB)"
}

# Input cones
# Each unit walks back from the data and enable pins of its registers and
# header RAMs to the previous registers. A cell in the cones of several units
# is shared, since synthesis has merged logic that the RTL keeps apart.
set claims [dict create]
dict for {unit members} $seeds {
  set visited [dict create]
  set nets {}
  foreach inst $members {
    lappend nets {*}[data_inputs $inst]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $owner $inst] || [dict exists $visited $inst]} {
      continue
    }
    dict set visited $inst 1
    dict lappend claims $inst $unit
    lappend nets {*}[data_inputs $inst]
  }
}

# Fan-in of the rest
# The page macros' write data and the output port inverters lie in no
# register's cone. Such a cell goes to the unit whose registers feed it, when
# there is only one.
set sources [dict create]
proc source_units {inst} {
  global owner sources
  if {[dict exists $owner $inst]} {
    return [list [dict get $owner $inst]]
  }
  if {[dict exists $sources $inst]} {
    return [dict get $sources $inst]
  }
  dict set sources $inst {}
  set units {}
  foreach net [data_inputs $inst] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend units {*}[source_units [$driver getInst]]
    }
  }
  set units [lsort -unique $units]
  dict set sources $inst $units
  return $units
}

# Totals by unit
set cells [dict create]
set areas [dict create]
set by_fanin 0
set instance_count 0
foreach inst [$block getInsts] {
  incr instance_count
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $owner $inst]} {
    set unit [dict get $owner $inst]
  } elseif {[dict exists $claims $inst]} {
    set unit [expr {[llength [dict get $claims $inst]] == 1 ? [dict get $claims $inst] : "shared"}]
  } else {
    set units [source_units $inst]
    if {[llength $units] == 1 && $units ne "pages"} {
      set unit $units
      incr by_fanin
    } elseif {[llength $units] == 0} {
      set unit unclaimed
    } else {
      set unit shared
    }
  }
  dict incr cells $unit
  dict set areas $unit [expr {[value $areas $unit] + [cell_area $inst $dbu]}]
}

# Report
set lanes [lsort -dictionary [lsearch -all -inline -glob [dict keys $seeds] lane*]]
set rows {}
foreach lane $lanes {
  lappend rows $lane "lane [string range $lane 4 end]"
}
lappend rows \
  src_fetch  "source fetch" \
  src_unpack "source unpacker" \
  dst_unpack "destination unpacker" \
  encode     "encoder" \
  seq        "sequencer" \
  regs       "register port" \
  crossing   "crossings" \
  skids      "stream slices" \
  fifos      "header FIFOs" \
  shared     "shared" \
  unclaimed  "fed by no register"

set lane_cells 0
set lane_flops 0
set lane_gates 0
set lane_area 0.0
foreach lane $lanes {
  incr lane_cells [value $cells $lane]
  incr lane_flops [value $flops $lane]
  incr lane_gates [value $gates $lane]
  set lane_area [expr {$lane_area + [value $areas $lane]}]
}

puts [format "%-22s %8s %7s %6s %12s" unit cells flops gates "area um2"]
set total_cells 0
set total_area 0.0
foreach {unit label} $rows {
  puts [format "%-22s %8d %7d %6d %12.1f" $label \
    [value $cells $unit] [value $flops $unit] [value $gates $unit] [value $areas $unit]]
  incr total_cells [value $cells $unit]
  set total_area [expr {$total_area + [value $areas $unit]}]
  if {$unit eq [lindex $lanes end]} {
    puts [format "%-22s %8d %7d %6d %12.1f" "lanes ([llength $lanes])" \
      $lane_cells $lane_flops $lane_gates $lane_area]
  }
}
puts [format "%-22s %8d %7s %6s %12.1f" "standard cells" $total_cells "" "" $total_area]
puts [format "%-22s %8d %7s %6s %12.1f" "macros" $macro_count "" "" $macro_area]
puts [format "%-22s %8d %7s %6s %12.1f" "instances" [expr {$total_cells + $macro_count}] "" "" \
  [expr {$total_area + $macro_area}]]
puts "unit_cells: $by_fanin cells outside the input cones given to a unit by their fan-in"

if {$total_cells + $macro_count != $instance_count} {
  error "unit_cells: rows add up to [expr {$total_cells + $macro_count}] instances, the database has $instance_count"
}
puts "unit_cells: $instance_count instances in $::env(UNIT_DB)"

# Flops by register, for the unit keys above listed in UNIT_GROUPS
if {[info exists ::env(UNIT_GROUPS)]} {
  foreach unit $::env(UNIT_GROUPS) {
    if {![dict exists $seeds $unit]} {
      error "unit_cells: UNIT_GROUPS names $unit, which has no registers"
    }
    set registers [dict create]
    foreach inst [dict get $seeds $unit] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      regsub {^u_[a-z_]+(\[\d+\])?\.} [plain_name $inst] {} register
      regsub {\$.*$} $register {} register
      regsub -all {\[\d+\]} $register {} register
      dict incr registers $register
    }
    foreach register [lsort [dict keys $registers]] {
      puts [format "%-12s %-44s %5d" $unit $register [dict get $registers $register]]
    }
  }
}
