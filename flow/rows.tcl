# Rows around the strips
# The kit has no tap or end cells. Rows are cut 10 um clear of every SRAM,
# so no sliver of row is left in the 5 um gaps between strips, where its
# rails could not reach a TopMetal1 strap.
cut_rows -halo_width_x $::env(MACRO_HALO_OTHER_UM) -halo_width_y $::env(MACRO_HALO_OTHER_UM)

# The spine between the west and east strips is for routing only: the row
# pieces that cut_rows leaves in it are removed, since cells there would
# take its vertical tracks and its rails would reach no TopMetal1 strap.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend srams [$inst getBBox]
  }
}
set xs [lsort -integer -unique [lmap box $srams {$box xMax}]]
set spine_x0 [lindex $xs 0]
set spine_x1 [tcl::mathfunc::max {*}[lmap box $srams {$box xMin}]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1 && [$box yMin] < $stack_y1} {
    odb::dbRow_destroy $row
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 921 "no row pieces found in the spine between the strips"
}
utl::info FLW 922 "removed $removed row pieces from the spine"
