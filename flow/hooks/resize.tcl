# Before placement repair: high-fanout nets rebuilt as buffer trees

# Timing-driven global placement rebuffers every net along its Steiner tree
# and keeps the result, so a select with a few hundred loads arrives here as a
# chain, each buffer driving the next one and 40 to 70 loads. repair_design
# only adds buffers where a limit is still broken, and it keeps the chains.
# After the usual repair, the buffers of those nets are taken out, and the
# fanout repair of repair_design groups their loads by region into a tree.
# Nets that global placement drives through one or two buffer levels are
# kept, since the fanout repair would give them more levels of small buffers.
set ::tree_loads 150
set ::tree_levels 3
set ::tree_fanout 40

# Run two_lanes met setup at placement with 18 ps to spare, and the sizing
# after the rebuild keeps about that much.
set ::tree_margin 20

# Port buffers stay, as loads of a tree or as its root.
proc ::tree_buffer {inst} {
  return [expr {[string match BUFx* [[$inst getMaster] getName]]
    && ![regexp {^(input|output)[0-9]+$} [$inst getName]]}]
}

# Loads below a net through buffers, those buffers and their levels
proc ::tree_below {net} {
  set loads [llength [$net getBTerms]]
  set buffers {}
  set levels 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![::tree_buffer $inst]} {
      incr loads
      continue
    }
    lappend buffers [$inst getName]
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      lassign [::tree_below $next] next_loads next_buffers next_levels
      incr loads $next_loads
      lappend buffers {*}$next_buffers
      set levels [expr {max($levels, $next_levels + 1)}]
    }
  }
  return [list $loads $buffers $levels]
}

rename ::repair_design_helper ::stock_repair_design_helper

proc ::repair_design_helper {} {
  ::stock_repair_design_helper

  # Trees to rebuild
  set roots {}
  set buffers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set root ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && ![::tree_buffer [$iterm getInst]]} {
        set root $iterm
      }
    }
    if {$root eq ""} {
      continue
    }
    lassign [::tree_below $net] loads tree levels
    if {$loads > $::tree_loads && $levels >= $::tree_levels} {
      lappend roots $root
      lappend buffers {*}$tree
    }
  }
  utl::info FLW 971 "Rebuilding [llength $roots] nets of more than $::tree_loads loads and $::tree_levels or more buffer levels as trees, [llength $buffers] buffers taken out."
  if {![llength $roots]} {
    return
  }
  remove_buffers {*}$buffers
  estimate_parasitics -placement

  # The limit acts on these nets alone, through the resizer's internal
  # one-net repair, since repair_design would also split every other net of
  # more than 40 loads. It lasts for this step only: 3_place.sdc is a copy of
  # the floorplan's constraints, so clock tree synthesis never sees it.
  set_max_fanout $::tree_fanout [current_design]
  foreach root $roots {
    rsz::repair_net_cmd [get_nets [[$root getNet] getName]] 0 0 0
  }
  estimate_parasitics -placement

  # Fanout repair builds its trees from the smallest buffer that meets slew,
  # so the paths through them are sized up again here.
  log_cmd repair_timing -setup -setup_margin $::tree_margin -sequence sizeup -skip_last_gasp -verbose
}
