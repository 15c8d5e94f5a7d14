# Ungated registers grouped by place, before the tree
#
# The tree builder lays the ungated registers' tree over the whole die as
# one H-tree, whose branches cross the strip rows that no vertical wire
# crosses, and the slew repair then splits the routes round the strips
# (trial 22f2 on release 1.0's placement: 35 nets of the register tree
# split, 56 buffers). Here the
# registers on clk are grouped as the clock gates' registers are, in
# groups no wider than CLOCK_REGION_SPAN_UM, and each group gets an
# sg13g2_buf_8 at its centre. The builder then builds each group's tree
# within its group and balances the groups as it balances gated trees.

set region_span [expr {double($::env(CLOCK_REGION_SPAN_UM))}]
set region_master [[ord::get_db] findMaster sg13g2_buf_8]
set clk_net [$::clock_gates::block findNet clk]
if {$clk_net eq "NULL"} {
  error "clock_regions: no net clk"
}

set sinks {}
set points {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set master [[$iterm getInst] getMaster]
  if {![string match *dfr* [$master getName]]} { continue }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "clock_regions: no place for [[$iterm getInst] getName]"
  }
  lappend sinks $iterm
  lappend points [list [expr {double($x) / $::clock_gates::dbu}] [expr {double($y) / $::clock_gates::dbu}]]
}
if {[llength $sinks] < 2} {
  error "clock_regions: [llength $sinks] registers on clk"
}

# Fewest groups that each fit the span
set k 1
while {1} {
  if {$k == 1} {
    set members [list [lsearch -all $points *]]
    set centres {}
  } else {
    lassign [::clock_gates::group $points $k] centres members
  }
  set fits 1
  foreach m $members {
    if {[llength $m] > 1 && [::clock_gates::width $points $m] > $region_span} {
      set fits 0
      break
    }
  }
  if {$fits || $k >= [llength $points]} { break }
  incr k
}

set region 0
foreach m $members {
  if {[llength $m] == 0} { continue }
  set buffer [odb::dbInst_create $::clock_gates::block $region_master "clk_region_buf_$region"]
  [$buffer findITerm A] connect $clk_net
  set net [odb::dbNet_create $::clock_gates::block "clk_region_net_$region"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach i $m {
    set sink [lindex $sinks $i]
    $sink disconnect
    $sink connect $net
  }
  ::clock_gates::move $buffer $points $m
  incr region
}
puts "clock_regions: [llength $sinks] registers on clk in $region groups of at most $region_span um"
