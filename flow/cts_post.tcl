# After the tree: the clock nets' slew and fanout repair, the port
# registers' balance, the SRAM branch, then the
# mode SDC again so that the port budgets count from the tree's mean
# arrival, then setup and hold repair at both corners (constraints document,
# "Port budgets" and "SRAM clock branch").
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
::clock_slew::balance_ports
source [file join [file dirname [info script]] sram_clock.tcl]

set ::clock_tree_built 1
source $::env(XENG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

if {![info exists ::env(XENG_CTS_REPAIR)] || $::env(XENG_CTS_REPAIR)} {
  repair_timing_helper
  if {[::rebuffer_chains_strip 4]} {
    repair_timing_helper
    ::rebuffer_chains_strip 4
  }
  set result [catch { detailed_placement } msg]
  if { $result != 0 } {
    error "Detailed placement failed after the tree's repair: $msg"
  }

  # Repair's placement moves the slew buffers too, so the clock nets are
  # read again (run 13: 0.188 ns before repair, 0.239 after it), and a
  # change to them is followed by another repair.
  set total [::clock_slew::repair tree]
  incr total [::clock_slew::repair sram]
  incr total [::clock_slew::balance_ports]
  incr total [::sram_clock::retune $::env(SRAM_OFFSET_FINAL_NS)]
  if {$total > 0} {
    repair_timing_helper
    if {[::rebuffer_chains_strip 4]} {
      repair_timing_helper
      ::rebuffer_chains_strip 4
    }
    detailed_placement
  }
  check_placement -verbose
  estimate_parasitics -placement
} else {
  detailed_placement
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_tns
