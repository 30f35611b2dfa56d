# Routability estimate of global placement (RUDY) on a placed database, with the floorplan's regions

# Under the GUI an exit code is lost, so a failure raises an error instead.
proc fail {message} {
  puts "FAIL setup: $message"
  puts "RUDY map: FAIL"
  error "RUDY map failed"
}

foreach name {RUDY_DB RUDY_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(RUDY_DB)]} {
  fail "RUDY_DB must name a readable database"
}
if {![file isdirectory $::env(RUDY_OUT)]} {
  fail "RUDY_OUT must name a folder"
}
set estimate_file [file join $::env(RUDY_OUT) rudy.csv]
set regions_file [file join $::env(RUDY_OUT) regions.tsv]
file delete $estimate_file $regions_file
read_db $::env(RUDY_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Regions
# The pin side of a macro is the edge nearest to the mean of its signal pins.
set regions {}
lappend regions [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
  }
  if {$pins == 0} {
    fail "macro [$inst getName] has no connected signal pin"
  }
  set x [expr {$sum_x / $pins}]
  set y [expr {$sum_y / $pins}]
  set distances [list \
    W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
    S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  lappend regions [list macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side [$inst getName]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend regions [list halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend regions [list strip [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

# Variations
# RUDY_DROP takes out what the estimate would otherwise count: the routing
# obstructions of the block (the M7 strips), the layer adjustments or the
# signal nets. The database is not written back.
set drop {}
if {[info exists ::env(RUDY_DROP)]} {
  set drop $::env(RUDY_DROP)
}
foreach item $drop {
  switch -- $item {
    strips {
      foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
      }
    }
    adjustment {
      foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
          $layer setLayerAdjustment 0.0
        }
      }
    }
    nets {
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          odb::dbNet_destroy $net
        }
      }
    }
    default {
      fail "RUDY_DROP item $item is none of strips, adjustment, nets"
    }
  }
}

# Estimate
# The heat map is filled only when the GUI runs, so the script must run under
# openroad -gui (QT_QPA_PLATFORM=offscreen serves without a display).
gui::set_heatmap RUDY rebuild
gui::dump_heatmap RUDY $estimate_file

set out [open $regions_file w]
foreach region $regions {
  puts $out [join $region \t]
}
close $out
puts "RUDY map: $estimate_file, dropped: [expr {[llength $drop] ? $drop : {none}}]"
