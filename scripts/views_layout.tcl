# LEF abstract and netlists of the xeng slice from its final database

foreach name {VIEWS_ODB VIEWS_LEF VIEWS_NETLIST VIEWS_NETLIST_PG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_layout: FAIL $name not set"
    exit 1
  }
}
if {![file readable $::env(VIEWS_ODB)]} {
  puts "views_layout: FAIL cannot read $::env(VIEWS_ODB)"
  exit 1
}

read_db $::env(VIEWS_ODB)
source [file join [file dirname [file normalize [info script]]] views_names.tcl]
set block [ord::get_db_block]

# Supply pins
# VDD and VSS carry the TopMetal1 straps as their pins, which the abstract
# writes as the macro's supply pins.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    puts "views_layout: FAIL no pin shapes for $name"
    exit 1
  }
  set straps 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr straps }
    }
  }
  puts "views_layout: $name has $straps TopMetal1 pin shapes"
  if {!$straps} {
    puts "views_layout: FAIL $name has no TopMetal1 pin"
    exit 1
  }
}

# Abstract
# Every layer that the block uses is blocked whole, so the chip routes
# nothing over it below TopMetal2.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Netlists
# The plain netlist leaves out cells without a signal pin (fill, decap,
# taps), as the flow's own netlist does. The one with supply pins keeps
# every cell, for LVS at the top.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "views_layout: cells left out of the plain netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PG)
puts "views_layout: pass"
