# Supply connections
# Every supply pin of every instance must sit on VDD or VSS, and each net
# must pass the grid checker, or the flow stops here.

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::warn FLW 941 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 942 "$floating supply pins are unconnected"
}
# Cells are not placed yet, so the grid is checked as far as the macros.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
