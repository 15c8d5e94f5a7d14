# Cell area by unit and by floorplan region
#   openroad -exit -no_init scripts/area_report.tcl  (AREA_ODB names the database)

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Region of each unit
# The power lane of SRAMs 0 and 2 (lane l with l[0] = 0) runs in the west
# corridor, that of SRAMs 1 and 3 in the east one. Top-level cells are the
# SRAM output registers, port multiplexers and the initialisation sweep.
proc region_of {unit} {
  switch -regexp -matchvar match -- $unit {
    {^u_(ingress|row_fft|transpose|col_fft)$} { return "top band" }
    {^g_lane\[(\d+)\]\.u_power$} { return [expr {[lindex $match 1] % 2 ? "east corridor" : "west corridor"}] }
    {^g_lane\[\d+\]\.u_lane$} { return "channels" }
    {^u_(regs|core_reset|apb_reset)$} { return "west corridor" }
    {^u_readout$} { return "east corridor" }
    {^u_acc_s\d_l\d$} { return "channels" }
    {^$} { return "channels" }
  }
  return "unassigned"
}

# Scan replacement swaps each flop for sg13g2_sdfrbpq_1.
set scan_gain [expr {63.504 - 48.9888}]
set units {}
set placed_area {}
set total_cells 0
set total_area 0.0
set total_flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [string map {\\ ""} [$inst getName]]
  set unit [expr {[string first / $name] < 0 ? "" : [string range $name 0 [expr {[string first / $name] - 1}]]}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set flop [string match *dfrbpq* [$master getName]]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0 0}
  }
  lassign [dict get $units $unit] count sum flops
  dict set units $unit [list [incr count] [expr {$sum + $area}] [expr {$flops + $flop}]]
  incr total_cells
  set total_area [expr {$total_area + $area}]
  incr total_flops $flop
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend placed_area [list $x $y $area]
  }
}
set scan_done [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_sdfrbpq_1]] > 0}]

puts "Units ([expr {$scan_done ? "scan flops in place" : "before scan replacement"}])"
puts [format "%-22s %8s %8s %12s %12s  %s" unit cells flops "area um2" "with scan" region]
set regions {}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count area flops
  set with_scan [expr {$scan_done ? $area : $area + $flops * $scan_gain}]
  set region [region_of $unit]
  dict set regions $region [expr {([dict exists $regions $region] ? [dict get $regions $region] : 0.0) + $with_scan}]
  puts [format "%-22s %8d %8d %12.0f %12.0f  %s" [expr {$unit eq "" ? "(top level)" : $unit}] $count $flops $area $with_scan $region]
}
set total_scan [expr {$scan_done ? $total_area : $total_area + $total_flops * $scan_gain}]
puts [format "%-22s %8d %8d %12.0f %12.0f" total $total_cells $total_flops $total_area $total_scan]
puts "buffers among them: $buffers"

# Region capacity
# Rows left free by the strips and their halos, from the stack geometry of
# flow/macros.tcl, if the database has a floorplan.
set core [$block getCoreArea]
if {[$core dx] > 0 && [llength [$block getRows]]} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getBBox]
    }
  }
  set stack_x0 [tcl::mathfunc::min {*}[lmap box $srams {$box xMin}]]
  set stack_x1 [tcl::mathfunc::max {*}[lmap box $srams {$box xMax}]]
  set stack_y1 [tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]]
  set bottoms [lsort -integer -unique [lmap box $srams {$box yMin}]]
  set tops [lsort -integer -unique [lmap box $srams {$box yMax}]]
  set pin_halo [expr {round(20.0 * $dbu)}]
  set side_halo [expr {round(10.0 * $dbu)}]
  set boxes [dict create \
    "top band" [list [$core xMin] [expr {$stack_y1 + $pin_halo}] [$core xMax] [$core yMax]] \
    "west corridor" [list [$core xMin] [$core yMin] [expr {$stack_x0 - $side_halo}] [expr {$stack_y1 + $pin_halo}]] \
    "east corridor" [list [expr {$stack_x1 + $side_halo}] [$core yMin] [$core xMax] [expr {$stack_y1 + $pin_halo}]] \
    "channel C1" [list $stack_x0 [expr {[lindex $tops 0] + $pin_halo}] $stack_x1 [expr {[lindex $bottoms 1] - $pin_halo}]] \
    "channel C2" [list $stack_x0 [expr {[lindex $tops 2] + $pin_halo}] $stack_x1 [expr {[lindex $bottoms 3] - $pin_halo}]]]
  puts ""
  puts "Regions"
  puts [format "%-14s %12s %12s %8s %12s %8s" region "rows um2" "cells um2" "of rows" "placed um2" "of rows"]
  foreach region {"top band" "channel C1" "channel C2" "west corridor" "east corridor"} {
    lassign [dict get $boxes $region] x0 y0 x1 y1
    set capacity [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set key [expr {[string match channel* $region] ? "channels" : $region}]
    set share [expr {[string match channel* $region] ? 0.5 : 1.0}]
    set planned [expr {$share * ([dict exists $regions $key] ? [dict get $regions $key] : 0.0)}]
    set placed 0.0
    foreach item $placed_area {
      lassign $item x y area
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set placed [expr {$placed + $area}]
      }
    }
    puts [format "%-14s %12.0f %12.0f %7.1f%% %12.0f %7.1f%%" $region $capacity $planned \
      [expr {100.0 * $planned / $capacity}] $placed [expr {100.0 * $placed / $capacity}]]
  }
}
