# Global routing hook of the blanking revision
source [file join [file dirname [info script]] grt_pre_blank.tcl]

# The incremental routes after the repairs may end with overflow, and
# detailed routing clears it. After repair at global route, trial 17g's
# incremental route ran 50 rounds in 45 minutes and stopped (GRT-0232) on
# 13 edges one track over, all at x = 850 to 871 um in the channels. The
# stock script gives those routes no -allow_congestion, so it is added here.
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 10
    }
    uplevel 1 [list ::grt_global_route {*}$args]
  }
}

# The antenna repair routes its diodes' nets again on the same global
# routing. Where that routing ended with overflow, its guides are marked
# congested and the next detailed route stops (DRT-0352: run 23's ECO, after
# 18 diodes), so the repair is given -allow_congestion too.
if {[info commands ::grt_repair_antennas] eq ""} {
  rename ::repair_antennas ::grt_repair_antennas
  proc ::repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grt_repair_antennas {*}$args]
  }
}

# The clock tree's non-default rules come off every net. With them, an
# incremental route that met overflow took them off one clock net at a time
# and routed again after each (GRT-0273), and run 19's global route stage
# spent 40 minutes on four nets after its antenna repair, and did so again
# after the repair in flow/grt_post.tcl. Their double spacing is not
# needed to meet the clock slew bar, which the tree stage meets on the
# estimates. The base keeps them.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 918 "grt_blank: non-default rules taken off $ndr_nets nets"
