# Anchors of the blanking revision
# The base's anchors, and the blanking unit's registers in the west
# corridor below the ingress, where the floorplan reserved room for the
# unit (floorplan document, "Regions"). Its registers are spread over the
# box's rows from the north, with their own width free beside each, as the
# base's anchors are; the unit's logic follows them. Packed at half a width into the
# corridor's upper 300 um (run 14), the corridor reached 81 to 106% of its
# rows there and global routing did not converge.

source [file join [file dirname [info script]] anchors.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_sdf*" $master] && ![string match "sg13g2_*lgcp*" $master]} continue
  if {[string match "u_blank/*" [$inst getName]]} {
    lappend cells [list [$inst getName] $inst]
  }
}
set cells [lsort -dictionary -index 0 $cells]
if {[llength $cells] < 100} {
  utl::error FLW 991 "anchors: the blanking unit has [llength $cells] registers"
}

if {[info exists ::anchor_mode] && $::anchor_mode eq "release"} {
  foreach item $cells {
    [lindex $item 1] setPlacementStatus PLACED
  }
  utl::info FLW 992 "anchors: group blank, [llength $cells] cells released"
  return
}

lassign [lmap value $::env(BLANK_ANCHOR_BOX) {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
set rows {}
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox yMin] < $by0 || [$bbox yMax] > $by1 || [$bbox xMax] <= $bx0 || [$bbox xMin] >= $bx1} continue
  lappend rows [list [$bbox yMin] $row]
}

set index 0
set count [llength $cells]
foreach item [lsort -integer -decreasing -index 0 $rows] {
  set row [lindex $item 1]
  set bbox [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$bbox xMin] + ((max($bx0, [$bbox xMin]) - [$bbox xMin] + $site - 1) / $site) * $site}]
  set x1 [expr {min($bx1, [$bbox xMax])}]
  while {$index < $count} {
    set inst [lindex $cells $index 1]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} break
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$bbox yMin]
    $inst setPlacementStatus FIRM
    incr index
    set x [expr {[$bbox xMin] + (($x + 2 * $width - [$bbox xMin] + $site - 1) / $site) * $site}]
  }
}
if {$index < $count} {
  utl::error FLW 993 "anchors: BLANK_ANCHOR_BOX holds $index of $count cells of group blank"
}
utl::info FLW 994 "anchors: group blank, $count cells fixed in ($::env(BLANK_ANCHOR_BOX)) um"
