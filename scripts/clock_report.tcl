# Clock arrivals of the xeng slice at one corner: insertion delay and skew
# of the registers, and the SRAM clock branch's offset before the registers'
# mean arrival (constraints document, "SRAM clock branch").
#
# One corner a session, so that no corner's delays leak into another's.
#   CLOCK_ODB     database with a built tree
#   CLOCK_SDC     mode SDC (read with ::clock_tree_built set)
#   CLOCK_LIBS    Liberty files of one corner, SRAM included
#   CLOCK_CORNER  name printed on each line (slow, typ, fast)
#   CLOCK_SPEF    optional parasitics; else global-route or placement estimates
#   CLOCK_CHECK   1: fail unless the offset and SRAM spread are in range
#   OFFSET_MIN, OFFSET_MAX, SRAM_SPREAD_MAX  the range, in ns
#
# An arrival is midway between the early and the late latency of the rising
# edge at the pin, derates included, counted from the clock's source.
# The last line is "clock_report: pass" or "clock_report: FAIL <reasons>";
# a missing input or an empty set of pins is a failure, never a zero.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: FAIL $name not set"
    exit 1
  }
  return $::env($name)
}

set corner [need CLOCK_CORNER]
set odb    [need CLOCK_ODB]
set sdc    [need CLOCK_SDC]
foreach f [concat $odb $sdc [need CLOCK_LIBS]] {
  if {![file readable $f]} {
    puts "clock_report: FAIL cannot read $f"
    exit 1
  }
}

read_db $odb
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "corner $corner parasitics $parasitics"

proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late > 1e6 || $early < -1e6} {
    return ""
  }
  return [expr {0.5 * ($late + $early)}]
}

proc stats {values} {
  set n [llength $values]
  set sum 0.0
  foreach v $values { set sum [expr {$sum + $v}] }
  set sorted [lsort -real $values]
  return [list $n [expr {$sum / $n}] [lindex $sorted 0] [lindex $sorted end]]
}

set failures {}

foreach clock {clk pclk} {
  set regs {}
  set macros {}
  set untimed 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    set master [get_property [get_cells [get_full_name $inst]] ref_name]
    set t [arrival $pin]
    if {$t eq ""} {
      incr untimed
      continue
    }
    if {[string match "RM_IHPSG13_*" $master]} {
      lappend macros [list [get_full_name $pin] $t]
    } else {
      lappend regs $t
    }
  }
  if {$untimed} {
    lappend failures "$clock: $untimed clock pins without an arrival"
  }
  if {![llength $regs]} {
    lappend failures "$clock: no register clock pins"
    continue
  }
  lassign [stats $regs] n mean lo hi
  puts [format "%-5s %-4s registers %5d  insertion mean %.3f  min %.3f  max %.3f  skew %.3f ns" \
          $corner $clock $n $mean $lo $hi [expr {$hi - $lo}]]
  if {$clock ne "clk"} {
    continue
  }
  if {[llength $macros] != 20} {
    lappend failures "clk: [llength $macros] SRAM clock pins found, 20 expected"
  }
  if {![llength $macros]} {
    continue
  }
  set times {}
  foreach item $macros {
    lassign $item name t
    lappend times $t
    puts [format "%-5s sram  %-40s arrival %.3f  offset %.3f ns" $corner $name $t [expr {$mean - $t}]]
  }
  lassign [stats $times] m smean slo shi
  set offset [expr {$mean - $smean}]
  set spread [expr {$shi - $slo}]
  puts [format "%-5s clk  sram pins %d  offset mean %.3f  least %.3f  most %.3f  spread %.3f ns" \
          $corner $m $offset [expr {$mean - $shi}] [expr {$mean - $slo}] $spread]
  if {[info exists ::env(CLOCK_CHECK)] && $::env(CLOCK_CHECK)} {
    set omin [need OFFSET_MIN]
    set omax [need OFFSET_MAX]
    set smax [need SRAM_SPREAD_MAX]
    if {$offset < $omin || $offset > $omax} {
      lappend failures [format "SRAM offset %.3f ns outside %s to %s" $offset $omin $omax]
    }
    if {$spread > $smax} {
      lappend failures [format "SRAM spread %.3f ns over %s" $spread $smax]
    }
  }
}

if {[llength $failures]} {
  puts "clock_report: FAIL [join $failures {; }]"
  exit 1
}
puts "clock_report: pass"
