# Spare report, first half: the spare cells of a database, their pins and
# the rows of the block in tables, which scripts/spare_report.py checks

proc fail {message} {
  puts "FAIL $message"
  puts "Spare report: FAIL (1)"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc write_table {path header rows} {
  set table [open $path w]
  puts $table [join $header \t]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table
}

# Inputs
# The TT libraries are not read here: their list goes into the summary, and
# the Python half reads the leakage from them.
foreach {variable what} {SPARES_DB database SPARES_TABLES "folder for the tables"} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "input: $variable must name the $what"
  }
}
if {![file readable $::env(SPARES_DB)]} {
  fail "input: SPARES_DB $::env(SPARES_DB) is not readable"
}
if {![info exists ::env(TC_NLDM_LIB_FILES)] || [llength $::env(TC_NLDM_LIB_FILES)] == 0} {
  fail "input: TC_NLDM_LIB_FILES is not set, so the TT libraries are unknown (run through the flow's make run)"
}
set damage [expr {[info exists ::env(SPARES_BAD)] && $::env(SPARES_BAD) eq "1"}]
set tables $::env(SPARES_TABLES)
file mkdir $tables
foreach name {summary instances pins nets rows modules} {
  file delete -force [file join $tables $name.tsv]
}

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "input: $::env(SPARES_DB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set group_pattern {^(spare_(?:regs|seq|core)_x\d+_y\d+)_}

# Damaged copy
# One input of one spare gate is disconnected and every instance of another
# group is destroyed, in memory only. The gate is the first non-flop cell
# with an input in the first group by name, the group the last one by name.
# The destroyed group's nets stay, as a removal by hand would leave them.
set damage_note "-"
if {$damage} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $group_pattern [plain_name $inst] -> group]} {
      dict lappend members $group $inst
    }
  }
  set groups [lsort [dict keys $members]]
  if {[llength $groups] < 2} {
    fail "input: SPARES_BAD needs two spare groups, the database holds [llength $groups]"
  }
  set victim ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [dict get $members [lindex $groups 0]]] {
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set victim $iterm
        break
      }
    }
    if {$victim ne ""} {
      break
    }
  }
  if {$victim eq ""} {
    fail "input: SPARES_BAD finds no connected gate input in [lindex $groups 0]"
  }
  set inst [$victim getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $victim disconnect
  $inst setDoNotTouch $keep
  set removed [lindex $groups end]
  foreach member [dict get $members $removed] {
    $member setDoNotTouch 0
    odb::dbInst_destroy $member
  }
  set damage_note "[plain_name $inst]/[[$victim getMTerm] getName] disconnected, [llength [dict get $members $removed]] instances of $removed destroyed"
  puts "NOTE damaged copy: $damage_note"
}

# Buffers and inverters, through which the traces below run
proc buffer_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB[0-9])} $name] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
    return inverter
  }
  return ""
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# The port behind a flop's clock pin, through buffers, inverters and clock
# gates, or "-"
proc clock_root {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return -
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return "port:[[lindex $ports 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[buffer_kind $driver_inst] ne ""} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      break
    }
  }
  return -
}

# Backward from an input pin through buffers and inverters: the immediate
# driver, the first other driver (a port as port:NAME), the buffers and
# inverters passed, the inversions and the clock port of the driver's cell
proc trace_back {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {- - 0 0 -}
  }
  set immediate ""
  set through 0
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    set driver [$net getFirstOutput]
    if {[llength $ports]} {
      set found "port:[[lindex $ports 0] getName]"
      if {$immediate eq ""} {
        set immediate $found
      }
      return [list $immediate $found $through $inversions -]
    }
    if {$driver eq "NULL"} {
      if {$immediate eq ""} {
        set immediate -
      }
      return [list $immediate - $through $inversions -]
    }
    if {$immediate eq ""} {
      set immediate [pin_name $driver]
    }
    set driver_inst [$driver getInst]
    set kind [buffer_kind $driver_inst]
    if {$kind eq ""} {
      return [list $immediate [pin_name $driver] $through $inversions [clock_root $driver_inst]]
    }
    incr through
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[$driver_inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list $immediate - $through $inversions -]
    }
  }
  return [list $immediate - $through $inversions -]
}

# Forward from an output pin through buffers and inverters: every other
# load reached (a port as port:NAME) and the clock port of each load's cell
proc trace_forward {iterm} {
  set reached {}
  set clocks {}
  set pending [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 256} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      lappend reached "port:[$port getName]"
      lappend clocks -
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[buffer_kind $inst] ne "" && [[$load getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend reached [pin_name $load]
        lappend clocks [clock_root $inst]
      }
    }
  }
  if {[llength $reached] == 0} {
    return {- -}
  }
  return [list [join $reached " "] [join $clocks " "]]
}

# Spare instances and their pins
set instance_rows {}
set pin_rows {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  lappend instance_rows [list $name [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr {[$master getWidth] * [$master getHeight]}] [$inst getPlacementStatus] [$inst isDoNotTouch] \
    [$master getType]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net_name -
      set others 0
    } else {
      set net_name [plain_name $net]
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      lassign [trace_back $iterm] immediate source through inversions source_clock
      set reached -
      set reached_clocks -
      set direction INPUT
    } elseif {[$iterm isOutputSignal]} {
      set immediate -
      set source -
      set through 0
      set inversions 0
      set source_clock -
      lassign [trace_forward $iterm] reached reached_clocks
      set direction OUTPUT
    } else {
      fail "input: $name/$pin is neither an input nor an output"
    }
    lappend pin_rows [list $name $pin $direction $net_name $others $immediate $source $through $inversions \
      $source_clock $reached $reached_clocks]
  }
}

# Spare nets, by which a group without instances is still seen
set net_rows {}
foreach net [$block getNets] {
  set name [plain_name $net]
  if {[string match spare_* $name]} {
    lappend net_rows [list $name [llength [$net getITerms]] [llength [$net getBTerms]]]
  }
}

# Rows of the block
set row_rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  lappend row_rows [list [$row getName] $x $y [$site getWidth] [$site getHeight] [$row getSiteCount] \
    [$row getSpacing] [$row getDirection]]
}

# Standard-cell area and the boxes of the register file and the sequencer
# Standard cells are the instances of every non-block master but the
# physical-only ones: well taps (CORE WELLTAP), fill and decap (CORE SPACER)
# and end caps (ENDCAP).
set std_cells 0
set std_area 0
set physical [dict create]
set block_count 0
set module_boxes [dict create u_regs {} u_seq {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr block_count
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    dict incr physical $type
    continue
  }
  incr std_cells
  incr std_area [expr {[$master getWidth] * [$master getHeight]}]
  set name [plain_name $inst]
  if {[regexp {^(u_regs|u_seq)\.} $name -> module] && [$inst isPlaced]} {
    set box [$inst getBBox]
    set old [dict get $module_boxes $module]
    if {$old eq ""} {
      set new [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $old count xlo ylo xhi yhi
      set new [list [expr {$count + 1}] [expr {min($xlo, [$box xMin])}] [expr {min($ylo, [$box yMin])}] \
        [expr {max($xhi, [$box xMax])}] [expr {max($yhi, [$box yMax])}]]
    }
    dict set module_boxes $module $new
  }
}
set module_rows {}
dict for {module box} $module_boxes {
  if {$box eq ""} {
    lappend module_rows [list $module 0 - - - -]
  } else {
    lappend module_rows [list $module {*}$box]
  }
}
set physical_text {}
foreach type {CORE_WELLTAP CORE_SPACER} {
  if {![dict exists $physical $type]} {
    dict set physical $type 0
  }
}
dict for {type count} $physical {
  lappend physical_text "$type:$count"
}
set core [$block getCoreArea]

# Tables
set summary [list \
  [list database [file normalize $::env(SPARES_DB)]] \
  [list dbu $dbu] \
  [list core "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"] \
  [list std_cells $std_cells] \
  [list std_area_dbu2 $std_area] \
  [list blocks $block_count] \
  [list physical_only [join $physical_text " "]] \
  [list tt_libraries [join $::env(TC_NLDM_LIB_FILES) " "]] \
  [list damaged $damage_note]]
write_table [file join $tables summary.tsv] {key value} $summary
write_table [file join $tables instances.tsv] \
  {instance master x_lo y_lo x_hi y_hi area_dbu2 status dont_touch type} $instance_rows
write_table [file join $tables pins.tsv] \
  {instance pin direction net others driver source through inversions source_clock reached reached_clocks} $pin_rows
write_table [file join $tables nets.tsv] {net iterms bterms} $net_rows
write_table [file join $tables rows.tsv] {row x y site_width site_height sites spacing direction} $row_rows
write_table [file join $tables modules.tsv] {module cells x_lo y_lo x_hi y_hi} $module_rows
puts "Spare tables: [llength $instance_rows] spare instances, [llength $pin_rows] pins, [llength $net_rows] spare nets,\
  [llength $row_rows] rows, $std_cells standard cells, in $tables"
