# Port report: worst setup and hold slack of each port group at one corner

source [file join [file dirname [info script]] load.tcl]

# The block is timed as sign-off times it: the full constraints of the mode,
# derates included, with the corner's libraries alone and the view's SPEF.
# The SPEF comes first, because the constraints pick the reference register
# of the port budgets by its clock arrival when they are read. Read before
# the parasitics, they took a register 8 ps early at FF on run spin, and the
# scan inputs' hold read -5.0 ps where sign-off read +3.1 ps.
read_corner_libraries $::env(VIEW_CORNER)
read_view_database
read_spef [view_setting VIEW_SPEF]
read_sdc [view_setting VIEW_SDC]

set groups {
  streams   {src_* dst_*}
  headers   {srch_* dsth_*}
  output    {out_* outh_*}
  register  {reg_*}
  scan      {scan_in* scan_out*}
  resets    {rst_n cfg_rst_n}
}

proc worst {direction ports side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

set report [open [view_setting VIEW_FILE] w]
puts $report [join {group direction ports setup_ps hold_ps} "\t"]
foreach {group patterns} $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {[llength $ports] == 0} {
      continue
    }
    set line [list $group $direction [llength $ports] [worst $direction $ports max] [worst $direction $ports min]]
    puts $report [join $line "\t"]
    puts [join $line "\t"]
  }
}
close $report
