# Pin sides by interface

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Height of the strip stack, as the macro script builds it
set sram_height 136.97
set stack_top [expr {$core_y0 + 5 * $sram_height + 2 * $::env(MACRO_CHANNEL_UM) + 2 * $::env(MACRO_GAP_UM)}]
set band_bottom [expr {$stack_top + $::env(MACRO_HALO_PIN_UM)}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 911 "no port matches $patterns"
  }
  return $names
}

# Input stream on the west edge, beside the top band
set_io_pin_constraint -pin_names [ports {s_axis_*}] \
  -region [format "left:%.2f-%.2f" $band_bottom $core_y1]

# Output stream on the east edge, beside the east corridor
set_io_pin_constraint -pin_names [ports {m_axis_*}] \
  -region [format "right:%.2f-%.2f" $core_y0 $stack_top]

# North edge: APB above the register file in the west, clocks and resets
# in the middle, scan in the east
set third [expr {$die_width / 3.0}]
set_io_pin_constraint -pin_names [ports {apb_*}] \
  -region [format "top:%.2f-%.2f" 0.0 $third]
set_io_pin_constraint -pin_names [ports {clk pclk rst_n presetn}] \
  -region [format "top:%.2f-%.2f" [expr {$die_width / 2.0 - 50.0}] [expr {$die_width / 2.0 + 50.0}]]
set_io_pin_constraint -pin_names [ports {scan_en test_mode scan_in* scan_out*}] \
  -region [format "top:%.2f-%.2f" [expr {2.0 * $third}] $die_width]
