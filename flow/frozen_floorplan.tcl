# Floorplan of the blanking revision, read from the base's
# The outline, rows, tracks, pins, SRAM placement, halo blockages and power
# grid come from the base's floorplan database (flow/frozen_def.tcl), not
# from the pin, macro and grid scripts, so they cannot drift from the
# base's. The supply nets must exist before the DEF is read, or its special
# wires are skipped.

set block [ord::get_db_block]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}

foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  if {[$block findBTerm $name] eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
    $term setSigType $type
    $term setIoType INOUT
  }
}

read_def -floorplan_initialize $::env(FROZEN_DEF)

# What the DEF must have given
set unplaced {}
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[llength [$pin getBoxes]] > 0} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 983 "frozen floorplan: [llength $unplaced] pins not in the base's floorplan: [lrange $unplaced 0 9]"
}

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 984 "frozen floorplan: SRAM [$inst getName] is not placed by the base's floorplan"
  }
  incr macros
}

foreach name {VDD VSS} {
  set shapes 0
  foreach wire [[$block findNet $name] getSWires] {
    incr shapes [llength [$wire getWires]]
  }
  if {$shapes == 0} {
    utl::error FLW 985 "frozen floorplan: no grid shapes on $name"
  }
  utl::info FLW 986 "frozen floorplan: $name has $shapes grid shapes"
}
if {$macros != 10 || [llength [$block getRows]] == 0 || [llength [$block getTrackGrids]] == 0} {
  utl::error FLW 987 "frozen floorplan: $macros SRAMs, [llength [$block getRows]] rows, [llength [$block getTrackGrids]] track grids"
}
utl::info FLW 988 "frozen floorplan: [llength [$block getBTerms]] pins, $macros SRAMs, [llength [$block getRows]] rows"
