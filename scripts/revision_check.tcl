# Revision check: the metal-programmable revision bits of a database, read
# from the tie cell that drives each bit

set bit_count 8
set high_master TIEHIx1_ASAP7_75t_L
set low_master TIELOx1_ASAP7_75t_L
set cell_pattern {^u_regs\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$}

set failures 0
proc verdict {item ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

proc fail {message} {
  puts "FAIL $message"
  puts "Revision check: FAIL (1)"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Inputs
# REVISION_EXPECTED is the value that the bits must give, 0x02 for the
# base-layer spin, another for a metal-only trial.
foreach {variable what} {REVISION_DB database REVISION_EXPECTED "expected revision"} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "input: $variable must name the $what"
  }
}
if {![file readable $::env(REVISION_DB)]} {
  fail "input: REVISION_DB $::env(REVISION_DB) is not readable"
}
set expected_text $::env(REVISION_EXPECTED)
if {![regexp {^0[xX][0-9a-fA-F]{1,2}$} $expected_text]} {
  fail "input: REVISION_EXPECTED is '$expected_text', not an 8-bit value in hexadecimal (0x02)"
}
set expected [expr {$expected_text}]
set damage [expr {[info exists ::env(REVISION_BAD)] && $::env(REVISION_BAD) eq "1"}]
if {[info exists ::env(REVISION_REPORT)] && $::env(REVISION_REPORT) ne ""} {
  set report_path $::env(REVISION_REPORT)
} else {
  set report_path $::env(REPORTS_DIR)/revision.tsv
}

read_db $::env(REVISION_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "input: $::env(REVISION_DB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "input: the block has no rows, so the site width is unknown"
}
set site_width [[[lindex $rows 0] getSite] getWidth]

# Cells of the pairs by their plain names (flattening may escape the
# brackets), and any other cell of the revision module
proc find_cells {} {
  upvar #0 block block cell_pattern cell_pattern
  set cells [dict create]
  set others {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp $cell_pattern $name -> bit side]} {
      dict set cells $bit $side $inst
    } elseif {[string match u_regs.u_revision.* $name]} {
      lappend others $name
    }
  }
  return [list $cells $others]
}
lassign [find_cells] cells other_cells

# Damaged copy
# The cell that drives bit 0 is destroyed in memory (u_high when neither
# does), so that the bit can no longer be read.
if {$damage} {
  set victim ""
  foreach side {high low} {
    if {[dict exists $cells 0 $side]} {
      set inst [dict get $cells 0 $side]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set victim $inst
        }
      }
    }
  }
  if {$victim eq "" && [dict exists $cells 0 high]} {
    set victim [dict get $cells 0 high]
  }
  if {$victim eq ""} {
    fail "input: REVISION_BAD finds no cell of bit 0 to remove"
  }
  puts "NOTE damaged copy: [plain_name $victim] destroyed"
  $victim setDoNotTouch 0
  odb::dbInst_destroy $victim
  lassign [find_cells] cells other_cells
}

# Read data registers
# Each reg_rdata port is traced back through buffers and inverters to the
# register that drives it. The bit's net must reach the D pin of bit i's
# register through logic alone, and no other register of reg_rdata.
proc has_clock {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$master isSequential]}]
}

set register_bit [dict create]
set rdata_ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^reg_rdata\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr rdata_ports
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[has_clock $inst]} {
      dict set register_bit [plain_name $inst] $index
      break
    }
    if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
verdict "read registers" [expr {$rdata_ports > 0 && [dict size $register_bit] == $rdata_ports}] \
  "[dict size $register_bit] of $rdata_ports reg_rdata ports traced back to their register"

# The reg_rdata bits whose register's D pin a net reaches through logic
proc rdata_bits {start} {
  upvar #0 register_bit register_bit
  set bits {}
  set pending [list $start]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 20000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[has_clock $inst]} {
        set name [plain_name $inst]
        if {[dict exists $register_bit $name] && [[$load getMTerm] getName] eq "D"} {
          lappend bits [dict get $register_bit $name]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -integer -unique $bits]
}

# Output of a tie cell: its net and the number of other pins on it
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return [list [[$iterm getMTerm] getName] NULL 0]
      }
      return [list [[$iterm getMTerm] getName] $net \
        [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]]
    }
  }
  return [list - NULL 0]
}

# Bits
set value 0
set readable 1
set report_rows {}
for {set bit 0} {$bit < $bit_count} {incr bit} {
  set notes {}
  set driver -
  set net_name -
  set loads 0
  set placement -
  set pair {}
  foreach side {high low} master [list $high_master $low_master] pin {H L} {
    if {![dict exists $cells $bit $side]} {
      lappend notes "u_$side is missing"
      continue
    }
    set inst [dict get $cells $bit $side]
    dict set pair $side $inst
    if {[[$inst getMaster] getName] ne $master} {
      lappend notes "u_$side is [[$inst getMaster] getName], not $master"
    }
    lassign [tie_output $inst] output net others
    if {$output ne $pin} {
      lappend notes "u_$side has output $output, not $pin"
    }
    if {![$inst isDoNotTouch]} {
      lappend notes "u_$side is not dont_touch"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
      lappend notes "u_$side is [$inst getPlacementStatus], not FIRM or FIXED"
    }
    if {$others > 0} {
      if {$driver ne "-"} {
        lappend notes "both cells drive a net ($net_name and [plain_name $net])"
      }
      set driver $side
      set net_name [plain_name $net]
      set loads $others
      set bits [rdata_bits $net]
      if {$bits ne [list $bit]} {
        lappend notes "the net of u_$side ($net_name) reaches the read registers of reg_rdata bits\
          [expr {[llength $bits] ? [join $bits {, }] : {none}}], not bit $bit alone"
      }
    }
  }
  if {$driver eq "-" && [dict size $pair] == 2} {
    lappend notes "neither cell drives a net with loads"
  }
  if {[dict size $pair] == 2} {
    set high_box [[dict get $pair high] getBBox]
    set low_box [[dict get $pair low] getBBox]
    set gap [expr {max([$low_box xMin] - [$high_box xMax], [$high_box xMin] - [$low_box xMax])}]
    set same_row [expr {[$high_box yMin] == [$low_box yMin]}]
    set placement [format "%s, gap %.3f um" [expr {$same_row ? "one row" : "two rows"}] [expr {$gap / double($dbu)}]]
    if {!$same_row || $gap < 0 || $gap > $site_width} {
      lappend notes "the cells are not side by side ($placement, at most one site of [format %.3f [expr {$site_width / double($dbu)}]] um)"
    }
  }
  if {[llength $notes] || $driver eq "-"} {
    set readable 0
  } elseif {$driver eq "high"} {
    set value [expr {$value | (1 << $bit)}]
  }
  verdict "pair $bit" [expr {[llength $notes] == 0}] \
    [expr {[llength $notes] ? [join $notes "; "] : "u_$driver drives $net_name ($loads loads, into reg_rdata\[$bit\]'s register), the other is open, $placement"}]
  lappend report_rows [list $bit [expr {$driver eq "-" ? "-" : "u_$driver"}] \
    [expr {$driver eq "high" ? 1 : $driver eq "low" ? 0 : "-"}] $net_name $loads $placement \
    [expr {[llength $notes] ? [join $notes "; "] : "-"}]]
}
verdict "other cells" [expr {[llength $other_cells] == 0}] \
  "[llength $other_cells] cells of u_regs.u_revision other than the pairs[expr {[llength $other_cells] ? " ([join [lrange $other_cells 0 4] {, }])" : ""}]"

if {$readable} {
  set value_text [format 0x%02X $value]
  verdict value [expr {$value == $expected}] "revision $value_text (expected [format 0x%02X $expected])"
} else {
  set value_text unknown
  verdict value 0 "revision unknown, a pair above cannot be read (expected [format 0x%02X $expected])"
}

set report [open $report_path w]
puts $report "# Written by scripts/revision_check.tcl from [file tail $::env(REVISION_DB)]: revision $value_text"
puts $report [join {bit driver value net loads placement problems} \t]
foreach row $report_rows {
  puts $report [join $row \t]
}
close $report

puts "Revision: $value_text read from [file tail $::env(REVISION_DB)], table in $report_path"
if {$failures} {
  puts "Revision check: FAIL ($failures)"
  exit 1
}
puts "Revision check: PASS"
