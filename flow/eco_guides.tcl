# Input of a later ECO round: the last round's layout without its guides
# A layout that an ECO round has already changed keeps global-route guides
# that its detailed routing no longer follows, and repair_design then stops
# on a net whose guides reach one of its two pins (run 14d: RSZ-0074), so
# the next round routes globally afresh.
read_db $::env(ECO_GUIDES_IN)
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 997 "eco guides: cleared on $cleared nets"
write_db $::env(ECO_GUIDES_OUT)
