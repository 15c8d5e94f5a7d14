# Strip stack of the ten SRAMs

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Find the macros by master
set sram_master $::env(SRAM_NAME)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 10} {
  utl::error FLW 901 "expected 10 instances of $sram_master, found [llength $srams]"
}

# Role of each SRAM from its instance name
# Rows from the south: R1 pins up, R2 pins down, R3 pins up, R4 pins down,
# R5 pins up. The master's pins lie on its south edge, so pins up is MX.
set slots {
  acc_s0_l0 {1 west MX}  acc_s0_l2 {1 east MX}
  acc_s1_l0 {2 west R0}  acc_s1_l2 {2 east R0}
  acc_s0_l1 {3 west MX}  acc_s0_l3 {3 east MX}
  acc_s1_l1 {4 west R0}  acc_s1_l3 {4 east R0}
  tbank0    {5 west MX}  tbank1    {5 east MX}
}
set placed {}
foreach inst $srams {
  set name [$inst getName]
  set role ""
  dict for {key slot} $slots {
    if {[regexp "(^|/)u_${key}(/|$)" $name]} {
      set role $key
    }
  }
  if {$role eq ""} {
    utl::error FLW 902 "SRAM $name matches no slot of the strip stack"
  }
  if {[dict exists $placed $role]} {
    utl::error FLW 903 "SRAMs [dict get $placed $role] and $name both match slot $role"
  }
  dict set placed $role $name
  dict set slot_of $name [dict get $slots $role]
}

# Stack geometry
set master [[lindex $srams 0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set channel $::env(MACRO_CHANNEL_UM)
set gap $::env(MACRO_GAP_UM)
set spine $::env(MACRO_SPINE_UM)
set stack_width [expr {2 * $width + $spine}]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x0}]

# Snap the stack to the site grid so that the corridors are whole sites wide.
set site_width 0.48
set west_x [expr {$core_x0 + $site_width * round(($core_width - $stack_width) / 2.0 / $site_width)}]
# The west and east strips stand a spine apart: a routing-only gap through
# the whole stack, which carries the nets between the channels and the top
# band straight across, since no wire crosses a strip from south to north.
set east_x [expr {$west_x + $width + $spine}]

# Row bottoms: R1 flush south, channels between facing rows, gaps between back-to-back rows
set row_y [dict create 1 $core_y0]
dict set row_y 2 [expr {[dict get $row_y 1] + $height + $channel}]
dict set row_y 3 [expr {[dict get $row_y 2] + $height + $gap}]
dict set row_y 4 [expr {[dict get $row_y 3] + $height + $channel}]
dict set row_y 5 [expr {[dict get $row_y 4] + $height + $gap}]

foreach inst $srams {
  lassign [dict get $slot_of [$inst getName]] row side orient
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set y [dict get $row_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Halos
# The halos are hard placement blockages: 20 um on the pin edge, where the
# lanes' registers and the routes into the pins need room, 10 um elsewhere.
set halo_pin $::env(MACRO_HALO_PIN_UM)
set halo_other $::env(MACRO_HALO_OTHER_UM)
foreach inst $srams {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set south [expr {$orient eq "R0" ? $halo_pin : $halo_other}]
  set north [expr {$orient eq "MX" ? $halo_pin : $halo_other}]
  set x0 [expr {max([$core xMin], [$box xMin] - round($halo_other * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($south * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($halo_other * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($north * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Legality
# A macro outside the core, off the manufacturing grid, in another
# orientation or overlapping another stops the flow here.
set grid_dbu [$tech getManufacturingGrid]
set boxes {}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 904 "SRAM $name lies outside the core"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $grid_dbu != 0 || $y % $grid_dbu != 0} {
    utl::error FLW 905 "SRAM $name at ([microns $x], [microns $y]) is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 906 "SRAM $name has orientation [$inst getOrient], only R0 and MX are allowed"
  }
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
      utl::error FLW 907 "SRAMs $name and $other overlap"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
utl::info FLW 908 "placed [llength $srams] SRAMs, stack [format %.2f $stack_width] um wide from x [format %.2f $west_x]"

# Every macro is placed, and the flow calls the stock macro placer next,
# which refuses a layout with no free macro. It is replaced by a no-op.
rename rtl_macro_placer ""
proc rtl_macro_placer {args} {
  utl::info FLW 909 "all macros are placed by flow/macros.tcl"
}
