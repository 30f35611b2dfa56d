# Before the tree: gate copies, SRAM clock pins, local buffers and the trunk

# Builder settings
# Dummy loads are off. On release 1.0's placement they added 13 ps of load
# delay at the leaves and 103 um2, and skew came out 19 ps lower without
# them. Larger buffers or clusters cut the latency by 20 ps there but took
# the clock cells from 381 to 530 um2 or more.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gate clones
# The builder gives a gated net of up to about a hundred registers a root
# buffer and one level of leaves, and a larger one a third level, which
# then sets the latency of the whole clock. A gate with more than 96
# registers is cloned so that each copy drives at most 96, cut by location.
# The copies share the enable and the test enable, so every register still
# sees the same gated clock.
set clone_size 96
set clone_limit 96

proc split_by_location {members parts} {
  if {$parts <= 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc centroid {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set clones 0
set moved 0
set ::gate_family [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm $x $y]
    }
  }
  if {[llength $members] == 0} {
    continue
  }

  set parts 1
  if {[llength $members] > $clone_limit} {
    set parts [expr {([llength $members] + $clone_size - 1) / $clone_size}]
  }
  set groups [split_by_location $members $parts]
  dict set ::gate_family [$gate getName] [list [$gate getName] {*}[centroid $members]]

  # Each gate, and each copy, sits at the centroid of its registers
  $gate setLocation {*}[centroid [lindex $groups 0]]
  $gate setPlacementStatus PLACED
  incr moved
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    dict set ::gate_family [$copy getName] [dict get $::gate_family [$gate getName]]
    $copy setLocation {*}[centroid $group]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr clones
    incr moved
  }
  if {$parts > 1} {
    utl::info FLW 949 "Clock gate [$gate getName] with [llength $members] registers in $parts copies."
  }
}
utl::info FLW 950 "$clones clock gate copies, $moved gates at the centroid of their registers."

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops beside them. Their clock pins leave the clock net
# here and join the nearest leaf of the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 942 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets until the tree is built."

# Local buffers for the free-running registers
# The tree builder clusters the sinks of a net only when there are some
# hundreds of them. The hundred or so registers outside every clock gate
# would get leaves of 15 sinks spread over 60 to 90 um, and 130 to 170 ps of
# slew at TT. Groups of nearby registers get a buffer of their own here, so
# that they come to the tree as the clock gates do, as sinks with their own
# small trees whose insertion delay the builder balances.
set local_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set local_size 12
set local_reach [expr {20 * $dbu}]
set ::local_buffers {}

foreach port {clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set free {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend free [list $iterm $x $y]
    }
  }

  # Each group starts from the leftmost register left over and takes the
  # nearest others within reach.
  set free [lsort -integer -index 1 $free]
  set groups 0
  while {[llength $free] > 0} {
    lassign [lindex $free 0] seed seed_x seed_y
    set near {}
    foreach entry $free {
      lassign $entry iterm x y
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= $local_reach} {
        lappend near [list $distance {*}$entry]
      }
    }
    set members [lrange [lsort -integer -index 0 $near] 0 [expr {$local_size - 1}]]

    set taken {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member distance iterm x y
      lappend taken $iterm
      incr sum_x $x
      incr sum_y $y
    }
    set name ${port}_local_$groups
    set buffer [odb::dbInst_create $block $local_master $name]
    lappend ::local_buffers $name
    $buffer setLocation [expr {$sum_x / [llength $taken]}] [expr {$sum_y / [llength $taken]}]
    $buffer setPlacementStatus PLACED
    set local_net [odb::dbNet_create $block ${name}_net]
    $local_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local_net
    foreach iterm $taken {
      $iterm disconnect
      $iterm connect $local_net
    }

    set rest {}
    foreach entry $free {
      if {[lindex $entry 0] ni $taken} {
        lappend rest $entry
      }
    }
    set free $rest
    incr groups
  }
  utl::info FLW 945 "$groups local buffers for the free-running registers of $port."
}

# Trunk of clk
# The builder's H-tree took four buffered levels and its delay buffers to
# reach the gates and local buffers, 250 ps of release 1.0's 372 ps mean
# latency at SS. Here the trunk is an H-tree of two levels over the core: a
# BUFx24 at the centre drives a BUFx16f at the centre of each quarter, and
# each of those a BUFx16f for each sixteenth of the core that holds heads,
# which drives those heads directly. A star from the centre to the heads'
# own centroids left 90 ps between near and far branches. The builder then
# gets the nets below the heads and the whole cfg_clk tree by name and
# leaves the trunk alone. It does not balance those nets against each
# other, so the balance after the tree does.
#
# All copies of one gate hang on the same branch, placed by the centroid of
# all the gate's registers, so that hold between registers of two copies
# keeps the common path down to that branch. With the copies on different
# quarters a lane's pipeline lost 21 ps of reconvergence credit at FF and
# went to -7.8 ps on a bare flop-to-flop path. A sixteenth with more than 24
# heads gets a branch for each 24, cut along its longer side by gate
# families, since one BUFx16f with 39 gates on it gave 88 ps of slew at SS.
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set branch_size 24
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set cell_width [expr {[$core dx] / 4}]
set cell_height [expr {[$core dy] / 4}]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Heads by sixteenth and gate family
set cells [dict create]
set head_count 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[dict exists $::gate_family [$inst getName]]} {
    lassign [dict get $::gate_family [$inst getName]] family x y
  } elseif {[$inst getName] in $::local_buffers} {
    set family [$inst getName]
    lassign [$inst getLocation] x y
  } else {
    utl::error FLW 952 "[$inst getName] is on the clk net but is neither a clock gate nor a local buffer."
  }
  set column [expr {min(3, max(0, ($x - $core_x) / $cell_width))}]
  set row [expr {min(3, max(0, ($y - $core_y) / $cell_height))}]
  set key [list $column $row]
  set families [expr {[dict exists $cells $key] ? [dict get $cells $key] : {}}]
  set members [expr {[dict exists $families $family] ? [dict get $families $family heads] : {}}]
  lappend members $iterm
  dict set families $family [list anchor [list $x $y] heads $members]
  dict set cells $key $families
  incr head_count
}

set root_net [trunk_buffer clk_trunk_root $root_master [expr {$core_x + 2 * $cell_width}] \
  [expr {$core_y + 2 * $cell_height}] $clock_net]
set branches 0
foreach quarter {{0 0} {1 0} {0 1} {1 1}} {
  lassign $quarter quarter_column quarter_row
  set quarter_net ""
  foreach part {{0 0} {1 0} {0 1} {1 1}} {
    set column [expr {2 * $quarter_column + [lindex $part 0]}]
    set row [expr {2 * $quarter_row + [lindex $part 1]}]
    if {![dict exists $cells [list $column $row]]} {
      continue
    }
    if {$quarter_net eq ""} {
      set quarter_net [trunk_buffer clk_trunk_${quarter_column}${quarter_row} $branch_master \
        [expr {$core_x + (2 * $quarter_column + 1) * $cell_width}] \
        [expr {$core_y + (2 * $quarter_row + 1) * $cell_height}] $root_net]
    }

    # Families of the sixteenth, cut into runs of up to 24 heads
    set families [dict get $cells [list $column $row]]
    set count 0
    dict for {family entry} $families {
      incr count [llength [dict get $entry heads]]
    }
    set runs [expr {($count + $branch_size - 1) / $branch_size}]
    set axis [expr {$cell_width >= $cell_height ? 0 : 1}]
    set order [lsort -integer -index 1 [lmap {family entry} $families {
      list $family [lindex [dict get $entry anchor] $axis]
    }]]
    set run 0
    set taken 0
    set run_heads [dict create]
    foreach item $order {
      set heads [dict get $families [lindex $item 0] heads]
      if {$taken >= ($run + 1) * $count / $runs && $run < $runs - 1} {
        incr run
      }
      dict lappend run_heads $run {*}$heads
      incr taken [llength $heads]
    }

    dict for {run heads} $run_heads {
      set x [expr {$core_x + ($column + 0.5) * $cell_width}]
      set y [expr {$core_y + ($row + 0.5) * $cell_height}]
      if {$runs > 1} {
        lassign [centroid [lmap iterm $heads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]] x y
      }
      set branch_net [trunk_buffer clk_trunk_${quarter_column}${quarter_row}_$column${row}_$run $branch_master \
        $x $y $quarter_net]
      foreach iterm $heads {
        $iterm disconnect
        $iterm connect $branch_net
      }
      incr branches
    }
  }
}
utl::info FLW 953 "clk trunk: $head_count heads on $branches branch buffers."

# Nets for the builder
set built_nets [list cfg_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
  } elseif {[$inst getName] in $::local_buffers} {
    set net [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  if {$net ne "NULL"} {
    lappend built_nets [$net getName]
  }
}
# The builder takes the names as one string, escaped as the database holds
# them, and finds none of them when given a Tcl list.
lappend ::env(CTS_ARGS) -clk_nets [join $built_nets " "]
utl::info FLW 954 "The builder gets [llength $built_nets] clock nets below the heads and cfg_clk."
