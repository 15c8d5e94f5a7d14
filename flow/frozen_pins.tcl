# Pins are the base's (flow/frozen_floorplan.tcl)
# The stock flow places pins after the first global placement unless the
# floorplan came from a DEF of its own, so the pin placer is replaced by a
# check that every pin still has its place.
rename place_pins ""
proc place_pins {args} {
  set unplaced 0
  foreach term [[ord::get_db_block] getBTerms] {
    set boxes 0
    foreach pin [$term getBPins] {
      incr boxes [llength [$pin getBoxes]]
    }
    if {!$boxes} {
      incr unplaced
    }
  }
  if {$unplaced} {
    utl::error FLW 995 "frozen pins: $unplaced pins have no place"
  }
  utl::info FLW 996 "frozen pins: every pin stays where the base's floorplan put it"
}
