# Clock tree and flow cells of one layout, as TSVs for scripts/power_breakdown.py
#   BREAKDOWN_ODB   routed database
#   BREAKDOWN_SPEF  its extracted parasitics (wire capacitance)
#   BREAKDOWN_LIBS  Liberty files of the SPEF's corner, SRAM included
#   BREAKDOWN_OUT   folder for clock_nets.tsv, clock_sinks.tsv, top_cells.tsv, rules.tsv

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_breakdown: FAIL $name not set"
    exit 1
  }
  return $::env($name)
}

set odb [need BREAKDOWN_ODB]
set spef [need BREAKDOWN_SPEF]
set libs [need BREAKDOWN_LIBS]
set out [need BREAKDOWN_OUT]
foreach f [concat $odb $spef $libs] {
  if {![file readable $f]} {
    puts "power_breakdown: FAIL cannot read $f"
    exit 1
  }
}
file mkdir $out

foreach lib $libs { read_liberty $lib }
read_db $odb

# The SPEF names its hierarchy divider, and flat names hold '/'
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Routed length, summed over the segments of every path of the wire
proc route_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lassign $last x0 y0
        incr total [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
              || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set last {}
    }
  }
  return $total
}

proc plain {name} { return [string map {\\ {}} $name] }

# Walk from the clock ports
# A buffer, inverter or delay cell passes the clock on, a clock gate passes
# its GCLK; every other load is a sink. An inverter without an output net is
# a dummy load that the tree builder placed for balance.
set nets_file [open [file join $out clock_nets.tsv] w]
set sinks_file [open [file join $out clock_sinks.tsv] w]
puts $nets_file [join {net root level parent driver cell loads registers gates buffers srams dummies others wire_pf pin_pf length_um rule} \t]
puts $sinks_file [join {net instance cell pin kind} \t]

set queue {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "power_breakdown: FAIL no clock port $port"
    exit 1
  }
  lappend queue [list [$bterm getNet] $port 0 {} $port port]
}

array set tree_cell {}
set count 0
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net root level parent driver driver_cell
  incr count
  array set tally {loads 0 registers 0 gates 0 buffers 0 srams 0 dummies 0 others 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    set name [plain [$inst getName]]
    incr tally(loads)
    set next NULL
    if {[$master isBlock]} {
      set kind sram
    } elseif {[string match "sg13g2_*lgcp*" $cell] && $pin eq "CLK"} {
      set kind gate
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      set kind dummy
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set kind buffer
          set next [$term getNet]
        }
      }
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
      set kind register
    } else {
      set kind other
    }
    incr tally([dict get {sram srams gate gates buffer buffers dummy dummies register registers other others} $kind])
    if {$kind in {buffer gate}} {
      set tree_cell($name) 1
      if {$next ne "NULL"} {
        lappend queue [list $next $root [expr {$level + 1}] [plain [$net getName]] $name $cell]
      }
    } else {
      puts $sinks_file [join [list [plain [$net getName]] $name $cell $pin $kind] \t]
      if {$kind eq "dummy"} { set tree_cell($name) 1 }
    }
  }

  # A flat name with '/' in it (clknet_0_u_regs/hold_clk) is not found by
  # its path, only by a pattern
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} [plain [$net getName]]]
    set sta_net [lindex [get_nets -quiet -hierarchical $pattern] 0]
  }
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    puts "power_breakdown: FAIL timer has no net [$net getName]"
    exit 1
  }
  set wire [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
  set pins [expr {[$sta_net pin_capacitance $scene max] * 1e12}]
  set length [expr {double([route_length $net]) / $dbu}]
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
  puts $nets_file [join [list [plain [$net getName]] $root $level $parent $driver $driver_cell \
    $tally(loads) $tally(registers) $tally(gates) $tally(buffers) $tally(srams) $tally(dummies) $tally(others) \
    [format %.6f $wire] [format %.6f $pins] [format %.2f $length] $rule] \t]
}
close $nets_file
close $sinks_file

# Cells at the top of the hierarchy and off the tree, with the cells that
# they drive, so that their power can go to the unit that they serve
set top_file [open [file join $out top_cells.tsv] w]
puts $top_file [join {instance cell loads} \t]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string first / $name] >= 0 || [info exists tree_cell($name)]} continue
  set loads {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads [plain [[$load getInst] getName]] }
    }
  }
  puts $top_file [join [list $name [[$inst getMaster] getName] [join $loads " "]] \t]
}
close $top_file

# Non-default rules of the block, against the layers' own width and spacing
set rules_file [open [file join $out rules.tsv] w]
puts $rules_file [join {rule layer width_um spacing_um default_width_um default_spacing_um} \t]
foreach rule [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    puts $rules_file [join [list [$rule getName] [$layer getName] \
      [expr {double([$layer_rule getWidth]) / $dbu}] [expr {double([$layer_rule getSpacing]) / $dbu}] \
      [expr {double([$layer getWidth]) / $dbu}] [expr {double([$layer getSpacing]) / $dbu}]] \t]
  }
}
close $rules_file

if {$count == 0} {
  puts "power_breakdown: FAIL no clock net found"
  exit 1
}
puts "power_breakdown: $count clock nets written to $out"
