# Nearest-neighbour walk, shared by the stitch after global placement and the
# re-order after the clock tree

# Nearest-neighbour walk through a group of flops {inst x y} from a point
proc nearest_walk {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
    set x [lindex $entry 1]
    set y [lindex $entry 2]
  }
  return $order
}
