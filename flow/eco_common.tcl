# Shared by the ECO (flow/eco.tcl) and its electrical rounds
# (flow/eco_electrical.tcl): the routed database in ECO_IN with sign-off's
# parasitics of it in mode func, the fillers removed and an incremental
# global route started; and the procedures that legalise what a repair
# changed, remove the changed nets' wires, and route and write the result.
# The variables are flow/eco.tcl's.

foreach name {ECO_IN ECO_OUT ECO_SPEF_SLOW ECO_SPEF_TYP ECO_SPEF_FAST ECO_FUNC_SDC ECO_SHIFT_SDC TYP_LIBS} {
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
source [file join [file dirname [info script]] wire_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Clock nets are never touched
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  incr held
}
puts "eco: $held clock nets held"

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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

remove_fillers
# grt_pre.tcl's layer settings; its diode step is the flow's, and the ECO
# runs the same procedures after its repairs (below)
set ::eco_session 1
source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]
# A revision may set ECO_GRT_TCL to its own global-route settings: the
# blanking revision's (flow/grt_blank.tcl) let its incremental routes end
# with overflow for detailed routing to clear. The base sets none.
if {[info exists ::env(ECO_GRT_TCL)] && $::env(ECO_GRT_TCL) ne ""} {
  source $::env(ECO_GRT_TCL)
}
global_route -start_incremental

# Global-route estimates first, then sign-off's parasitics over them for
# every net as routed. With the estimate the changed nets had no wire left
# to remove and detailed routing changed 1,024 nets (run 13d); without it,
# 637, but hold at an upsized SRAM address driver then missed by 0.040 ns
# at fast (run 13g), so the ECO of the signed-off run 13d stands.
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner typ $::env(ECO_SPEF_TYP)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The mode SDC again, now that the parasitics stand: its port budgets count
# from the registers' mean clock arrival (at_mean_arrival), which the first
# read took from a tree without wires. Read so, the ECO of run 15 put the
# rst_n path to u_regs/u_core_flag 0.3 ns earlier than sign-off did, and
# left it at -0.307 ns (run 14: -0.020 ns).
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]

# Each cell driving the net at pin NAME goes up one drive strength, to the
# next of 2, 4, 8 and 16 that the library has and may use. Clock nets and
# drivers without a size in their name (the SRAMs) are left. Returns
# {upsized at_largest}: the drivers upsized, and 1 where a driver had no
# larger size.
proc eco_upsize_drivers {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { return {0 0} }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} { return {0 0} }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} { return {0 0} }
  set upsized 0
  set at_largest 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base size]} continue
    set done 0
    foreach bigger {2 4 8 16} {
      if {$bigger <= $size} continue
      set cell [get_lib_cells -quiet */${base}_$bigger]
      if {[llength $cell] == 0 || [get_property [lindex $cell 0] dont_use]} continue
      replace_cell [get_full_name $inst] [get_name [lindex $cell 0]]
      puts "eco: [get_full_name $inst] $master to ${base}_$bigger for $name"
      incr upsized
      set done 1
      break
    }
    if {!$done} {
      set at_largest 1
    }
  }
  return [list $upsized $at_largest]
}

# Only new and resized cells move: every cell placed with the master that
# MASTERS (instance name to master) gives it is locked while the placer
# legalises the rest
proc eco_legalise {masters} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every net whose pins changed or whose cells moved or changed
# since BEFORE (net name to net_signature)
proc eco_destroy_changed {before} {
  global block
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
}

# Detailed routing, antenna repair, fill and the database out (ECO_OUT)
proc eco_route_and_write {} {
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
}
