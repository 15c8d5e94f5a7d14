# Spine mouths: placement blockages in the channels either side of the spine
#
# Sourced before global placement (PRE_GLOBAL_PLACE_TCL) to add them, and
# by spine_mouths_release.tcl after it (POST_GLOBAL_PLACE_TCL) to remove
# them, so only the global placer sees them. The lanes' buses leave the
# channels through the spine to the top band, and the blanking revision's
# extra cells filled the channel rows beside the spine, where global
# routing then ran out of horizontal tracks (blank trial 16). A blockage of
# SPINE_MOUTH_DENSITY percent over SPINE_MOUTH_UM of channel on each side
# keeps that space for the wires (0 gives a soft blockage, which holds
# every cell out).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO_PIN_UM) * $dbu)}]

if {[info exists ::spine_mouth_mode] && $::spine_mouth_mode eq "release"} {
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  utl::info FLW 912 "spine_mouths: $removed blockages removed"
  return
}

# Strip rows by their south edge, west to east within a row
set strip_rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend strip_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set bottoms [lsort -integer [dict keys $strip_rows]]
if {[llength $bottoms] < 2} {
  utl::error FLW 913 "spine_mouths: fewer than two strip rows"
}

# Channels are the gaps that hold rows between the two pin halos
set reach [expr {round($::env(SPINE_MOUTH_UM) * $dbu)}]
set density $::env(SPINE_MOUTH_DENSITY)
set added 0
for {set index 0} {$index < [llength $bottoms] - 1} {incr index} {
  set lower [lsort -integer -index 0 [dict get $strip_rows [lindex $bottoms $index]]]
  set upper [lsort -integer -index 0 [dict get $strip_rows [lindex $bottoms [expr {$index + 1}]]]]
  set bottom [expr {[lindex $lower 0 2] + $halo}]
  set top [expr {[lindex $bottoms [expr {$index + 1}]] - $halo}]
  if {$top <= $bottom || [llength $lower] != 2 || [llength $upper] != 2} {
    continue
  }
  set spine_west [lindex $lower 0 1]
  set spine_east [lindex $lower 1 0]
  set blockage [odb::dbBlockage_create $block [expr {$spine_west - $reach}] $bottom \
    [expr {$spine_east + $reach}] $top]
  if {$density > 0} {
    $blockage setMaxDensity $density
  } else {
    $blockage setSoft
  }
  incr added
  utl::info FLW 914 [format "spine_mouths: %.2f %.2f %.2f %.2f at %s%%" \
    [expr {($spine_west - $reach) / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {($spine_east + $reach) / double($dbu)}] [expr {$top / double($dbu)}] $density]
}
if {$added != 2} {
  utl::error FLW 915 "spine_mouths: $added channels found, expected 2"
}
