# The base's floorplan as DEF, for the blanking revision
# Every cell but the SRAMs is removed from a copy of the base's database
# after global placement, the first to have its pins placed, so the DEF
# holds outline, rows, tracks, pins, macro placement, halo blockages and
# the power grid. Signal nets stay, since their ports go with them, but
# join nothing else.

read_db $::env(FROZEN_BASE_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# The SRAMs' signal pins are disconnected too: reading the DEF joins pins
# to nets by name, and the base's tie nets carry names that the revision's
# own tie nets reuse (run 14c: B_BIST_EN of u_transpose/u_tbank1 landed on a
# tie-high net, and the gate-level bench failed).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
}

set macros [llength [$block getInsts]]
if {$macros != 10} {
  utl::error FLW 981 "frozen floorplan: expected 10 SRAMs in the base's floorplan, found $macros"
}
utl::info FLW 982 "frozen floorplan: $macros SRAMs kept, $removed cells removed"
write_def $::env(FROZEN_DEF)
