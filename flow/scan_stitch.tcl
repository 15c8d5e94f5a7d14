# Scan chains stitched by location after global placement
# Chains 0 to 6 share the clk flops, chain 7 holds the pclk flops. A
# synchroniser's stages stay together in shift order, so that no chain ends
# on a first stage and a first stage feeds its second stage only.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_master sg13g2_sdfrbpq_1
set chains $::env(SCAN_CHAINS)
set core_chains [expr {$chains - 1}]

# Flops by clock
set apb_flops {}
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_units {}
set apb_units {}
set follower {}
set leader {}

# Synchroniser pairs: a flop whose output feeds exactly one other flop's D
# pin, and nothing else, shifts straight into that flop.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} continue
  set sinks {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 1 && [llength [$q getBTerms]] == 0} {
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$next getMaster] getName] eq $scan_master && [[$sink getMTerm] getName] eq "D"
        && ![dict exists $leader $next] && ![dict exists $follower $inst]} {
      set first [$inst getName]
      set second [$next getName]
      if {[dict exists $apb_flops $first] == [dict exists $apb_flops $second]
          && ([string match *sync* $first] || [string match *sync* $second])} {
        dict set follower $inst $next
        dict set leader $next $inst
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  if {[dict exists $leader $inst]} continue
  set unit [list $inst]
  set current $inst
  while {[dict exists $follower $current]} {
    set current [dict get $follower $current]
    lappend unit $current
  }
  lassign [$inst getLocation] x y
  if {[dict exists $apb_flops [$inst getName]]} {
    lappend apb_units [list $x $y $unit]
  } else {
    lappend core_units [list $x $y $unit]
  }
}

# Shift order along a serpentine over horizontal bands
# Each band is 60 um high, walked east then west in turn, so that cutting
# the order into equal pieces gives compact chains.
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2 2]
  }
  return $order
}
set band [expr {60 * $dbu}]
set core_order [serpentine $core_units $band]
set apb_order [serpentine $apb_units $band]

# Cut the core order into chains of equal flop count
set total 0
foreach unit $core_order {
  incr total [llength $unit]
}
set target [expr {double($total) / $core_chains}]
set chain_of_unit {}
set members [dict create]
set count 0
foreach unit $core_order {
  set chain [expr {min($core_chains - 1, int(($count + [llength $unit] / 2.0) / $target))}]
  dict lappend members $chain {*}$unit
  incr count [llength $unit]
}
foreach unit $apb_order {
  dict lappend members [expr {$chains - 1}] {*}$unit
}

# Connect
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 931 "the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $members $chain]} {
    utl::error FLW 932 "scan chain $chain is empty"
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst [dict get $members $chain] {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties the scan output low; the tie is dropped once nothing else uses it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  if {$tie ne "NULL"} {
    $port disconnect
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
      }
    }
  }
  $port connect $previous
  utl::info FLW 933 "scan chain $chain: [llength [dict get $members $chain]] flops"
}

# Drop the placeholder nets of flops whose outputs were unused
foreach net [$block getNets] {
  if {[string match *_scan_q [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}

# Constraint check
# The stitched chains bring the scan ports' paths; none may be left
# unconstrained.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set problems [regexp -all -line {^Warning:} $setup_log]
if {$problems} {
  utl::error FLW 934 "check_setup reports $problems kinds of unconstrained objects after stitching"
}
