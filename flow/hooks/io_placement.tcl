# Keeps the floorplan's pins where they are

# The floorplan hook places every pin, with status PLACED, and place_pins
# would move such pins again. FIRM pins are left alone.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    } else {
      $bpin setPlacementStatus FIRM
    }
  }
}
if {[llength $unplaced]} {
  utl::error FLW 921 "[llength $unplaced] ports have no place, for example [lindex $unplaced 0]."
}
