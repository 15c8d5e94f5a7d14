# ECO on the routed database, with the parasitics that sign-off extracted
# from it (one SPEF a corner). It mends what sign-off's timing and
# electrical checks report on the routed layout:
#   * slew, capacitance and fanout over the limits at the three corners
#     (repair_design, clock nets of more than 8 loads split under buffers
#     by location, and, when CLOCK_FAR_SPLIT is 1, far clock loads under
#     buffers of their own, clock_split.tcl),
#   * setup and hold in mode func (the sign-off mode SDC) at the slow and
#     fast corners (repair_timing, without gate cloning, which copied clock
#     gates),
#   * hold in mode shift (the shift SDC read over func's, hold only),
# then places the new cells, removes the wires of every net whose pins
# changed or moved, and routes again incrementally, with antenna repair and
# fill as in the flow.
#
#   ECO_IN, ECO_OUT           routed database in, database out
#   ECO_SPEF_SLOW, _TYP, _FAST sign-off's SPEF of ECO_IN at each corner
#   ECO_FUNC_SDC, ECO_SHIFT_SDC
#   SLOW_LIBS, TYP_LIBS, FAST_LIBS, DONT_USE_CELLS, FILL_CELLS, ECO_DRC_REPORT
#   CLOCK_FAR_SPLIT, CLOCK_GROUP_UM, CLOCK_FAR_UM, CLOCK_SLEW_NS, CLOCK_SPLIT_CELL
#   (clock_split.tcl)

foreach name {ECO_IN ECO_OUT ECO_SPEF_SLOW ECO_SPEF_TYP ECO_SPEF_FAST ECO_FUNC_SDC ECO_SHIFT_SDC TYP_LIBS CLOCK_FAR_SPLIT CLOCK_GROUP_UM CLOCK_FAR_UM CLOCK_SLEW_NS CLOCK_SPLIT_CELL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name not set"
  }
}
foreach f [list $::env(ECO_IN) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_TYP) $::env(ECO_SPEF_FAST)] {
  if {![file readable $f]} {
    error "eco: cannot read $f"
  }
}

define_corners slow typ fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TYP_LIBS) { read_liberty -corner typ $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner typ $::env(ECO_SPEF_TYP)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_split.tcl]

# What each net joins, and where, before the edits
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -start_incremental

# Far clock loads under buffers of their own, judged by the sign-off
# parasitics' slews before anything changes, when CLOCK_FAR_SPLIT is 1.
# It is 0 in the flow: split before the incremental global route starts,
# the new nets got no guides and 29 stayed open (run 12a); split after it,
# the incremental route stopped on congestion (GRT-0232), and allowed to
# end with it, detailed routing refused the antenna round's guides
# (DRT-0352, run 12b).
if {$::env(CLOCK_FAR_SPLIT)} {
  xeng_split_far_clock_loads $::env(CLOCK_GROUP_UM) $::env(CLOCK_FAR_UM) $::env(CLOCK_SLEW_NS) $::env(CLOCK_SPLIT_CELL) eco_clk_far
}

# Slew, capacitance and fanout of signal nets
repair_design -slew_margin 10 -cap_margin 10

# Clock nets with more than 8 loads: the loads, sorted by x, go in groups
# of at most 8 under new buffers at each group's centre
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} continue
  set sorted {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend sorted [list $iterm $x $y]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  for {set i 0} {$i < [llength $sorted]} {incr i 8} {
    set group [lrange $sorted $i [expr {$i + 7}]]
    set n [llength $group]
    set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $n}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $n}]
    incr split
    xeng_clock_buffer $master $net [lmap item $group {lindex $item 0}] "eco_clk_split_$split" $cx $cy
  }
  puts "eco: split [$net getName], [llength $loads] loads"
}
puts "eco: $split clock buffers added"

# Setup and hold in func at both corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Hold in shift
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.03 -verbose
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved or changed
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires removed from $destroyed nets"
global_route -end_incremental

puts "eco: after repair, before routing"
report_worst_slack -max
report_worst_slack -min

set route_args [list -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUT)
puts "eco: written $::env(ECO_OUT)"
