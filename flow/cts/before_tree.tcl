# Before the tree: buffers, SRAM clock pins and local buffers

# BUFx12 drives the trunk and the large leaf clusters over the macro strips.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
