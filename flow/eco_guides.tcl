# Input of a later ECO round: the last round's layout, routed globally afresh
# A layout that an ECO round has already changed keeps global-route guides
# that its detailed routing no longer follows, and repair_design then stops
# on a net whose guides reach one of its two pins (run 14d: RSZ-0074).
# Without guides the ECO's incremental global route has nothing to start
# from (EST-0005), so the guides are replaced by a new global route.
read_db $::env(ECO_GUIDES_IN)
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 997 "eco guides: cleared on $cleared nets"

remove_fillers
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -congestion_iterations 30
write_db $::env(ECO_GUIDES_OUT)
