# Floorplan and scan check of a placed database against the flow's settings
#   openroad -exit -no_init scripts/check_floorplan.tcl  (CHECK_ODB names the database)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# Settings from the flow's configuration
set settings {}
set config [open [file join [file dirname [info script]] .. flow config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MACRO_CHANNEL_UM MACRO_GAP_UM MACRO_SPINE_UM MACRO_HALO_PIN_UM MACRO_HALO_OTHER_UM SCAN_CHAINS
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_NAME UTILISATION_TARGET} {
  if {![dict exists $settings $name]} {
    fail "flow/config.mk sets no $name"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilisation
# Standard-cell area over the core less the macros, as the floorplan
# document defines it. Synthesis leaves no buffer (ABC's are removed at the
# floorplan), so buffers and delay cells are what placement and repair
# added: the netlist without them is held to the target, the whole one to
# a routable 70%.
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set added_area [expr {$added_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
set utilisation [expr {100.0 * ($cell_area - $added_area) / $free_area}]
set with_repair [expr {100.0 * $cell_area / $free_area}]
set target [dict get $settings UTILISATION_TARGET]
if {[info exists ::env(UTILISATION_TARGET)] && $::env(UTILISATION_TARGET) ne ""} {
  set target $::env(UTILISATION_TARGET)
}
set message [format "utilisation %.1f%% without the flow's buffers (target %s%%), %.1f%% with them; core less macros %.0f um2" \
  $utilisation $target $with_repair $free_area]
if {abs($utilisation - $target) > 2.0 || $with_repair > 70.0} {
  fail $message
} else {
  pass $message
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 1.58 || $aspect > 1.62} {
  fail [format "die aspect ratio %.3f outside 1.58 to 1.62" $aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect ratio %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}

# Macros: count, orientation by role, stack and channels
set slots {
  acc_s0_l0 {1 MX} acc_s0_l2 {1 MX} acc_s1_l0 {2 R0} acc_s1_l2 {2 R0}
  acc_s0_l1 {3 MX} acc_s0_l3 {3 MX} acc_s1_l1 {4 R0} acc_s1_l3 {4 R0}
  tbank0 {5 MX} tbank1 {5 MX}
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, the floorplan has 10"
}
set row_bottom {}
set row_top {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $settings SRAM_NAME]} {
    fail "macro $name is a [[$inst getMaster] getName]"
    continue
  }
  set role ""
  dict for {key slot} $slots {
    if {[regexp "(^|/)u_${key}(/|$)" $name]} {
      set role $key
    }
  }
  if {$role eq ""} {
    fail "macro $name has no slot in the stack"
    continue
  }
  lassign [dict get $slots $role] row orient
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], row R$row needs $orient so that its pins face the channel"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  dict lappend row_bottom $row [$box yMin]
  dict lappend row_top $row [$box yMax]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}
if {[dict size $row_bottom] == 5} {
  foreach row {1 2 3 4 5} {
    if {[llength [lsort -unique [dict get $row_bottom $row]]] != 1} {
      fail "the two strips of row R$row are not level"
    }
  }
  if {[lindex [dict get $row_bottom 1] 0] != [$core yMin]} {
    fail "row R1 is not flush with the core's south edge"
  } else {
    pass "row R1 flush with the south edge"
  }
  foreach {lower upper name} {1 2 C1 3 4 C2} {
    set height [um [expr {[lindex [dict get $row_bottom $upper] 0] - [lindex [dict get $row_top $lower] 0]}]]
    if {$height < [dict get $settings MACRO_CHANNEL_UM] || $height < 80.0} {
      fail [format "channel %s is %.2f um high, below 80 um" $name $height]
    } else {
      pass [format "channel %s %.2f um high" $name $height]
    }
  }
}

# Spine: the strips stand MACRO_SPINE_UM apart, with no row piece between them
if {[llength $macros] == 10} {
  set lefts [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
  set rights [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMax}]]
  set tops [lmap inst $macros {[$inst getBBox] yMax}]
  set stack_y1 [tcl::mathfunc::max {*}$tops]
  if {[llength $lefts] != 2 || [llength $rights] != 2} {
    fail "the strips do not form two columns"
  } else {
    set spine_x0 [lindex $rights 0]
    set spine_x1 [lindex $lefts 1]
    set spine_um [um [expr {$spine_x1 - $spine_x0}]]
    if {abs($spine_um - [dict get $settings MACRO_SPINE_UM]) > 0.5} {
      fail [format "spine between the strips is %.2f um, the flow sets %s" $spine_um [dict get $settings MACRO_SPINE_UM]]
    } else {
      set in_spine 0
      foreach row [$block getRows] {
        set box [$row getBBox]
        # Channel rows cross the spine; a row piece inside it is a fault
        if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1 && [$box yMin] < $stack_y1} {
          incr in_spine
        }
      }
      if {$in_spine} {
        fail "$in_spine row pieces lie in the spine between the strips"
      } else {
        pass [format "spine %.2f um wide, no row in it" $spine_um]
      }
    }
  }
}

# Halos and keep-outs
# Each strip needs a hard blockage over its pin-edge halo and its other
# halos, and no cell may sit in one.
set failures_before $failures
set halo_pin [dict get $settings MACRO_HALO_PIN_UM]
set halo_other [dict get $settings MACRO_HALO_OTHER_UM]
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set south [expr {round(($pins_up ? $halo_other : $halo_pin) * $dbu)}]
  set north [expr {round(($pins_up ? $halo_pin : $halo_other) * $dbu)}]
  set side [expr {round($halo_other * $dbu)}]
  set want [list [expr {max([$core xMin], [$box xMin] - $side)}] [expr {max([$core yMin], [$box yMin] - $south)}] \
                 [expr {min([$core xMax], [$box xMax] + $side)}] [expr {min([$core yMax], [$box yMax] + $north)}]]
  set covered 0
  foreach have $blockages {
    lassign $have x0 y0 x1 y1
    lassign $want w0 v0 w1 v1
    if {$x0 <= $w0 && $y0 <= $v0 && $x1 >= $w1 && $y1 >= $v1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] lacks a hard blockage over its halo"
  }
  lappend keepouts $want
}
# Global placement leaves cells off the rows and may spread them into a
# blockage, so cells are held to the halos only once they are legalised.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $rows [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {!$legal} break
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells sit in a macro halo"
} elseif {$failures > $failures_before} {
} elseif {!$legal} {
  pass "halos: [llength $keepouts] macros blocked; cells not legalised yet, so not judged"
} else {
  pass "halos: [llength $keepouts] macros blocked, no cell inside"
}

# Pin sides
# West: the input stream beside the top band. East: the output stream.
# North: APB, clocks, resets, scan and test. South: nothing.
set stack_top [expr {[$core yMin] + round((5 * 136.97 + 2 * [dict get $settings MACRO_CHANNEL_UM] + 2 * [dict get $settings MACRO_GAP_UM]) * $dbu)}]
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    incr wrong
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set y [$box yMin]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {[string match s_axis_* $name]} {
    set want west
  } elseif {[string match m_axis_* $name]} {
    set want east
  } else {
    set want north
  }
  if {$side ne $want} {
    fail "port $name is on the $side side, the floorplan puts it $want"
    incr wrong
  } elseif {$want eq "west" && $y < $stack_top} {
    fail "port $name is west of the strip stack, not beside the top band"
    incr wrong
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "port $name is on $layer"
    incr wrong
  }
}
if {!$wrong} {
  pass "pin sides: every signal port where the floorplan puts it"
}

# Scan chains
# Trace each chain from scan_in[i] to scan_out[i] and find each flop's clock
# port through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_master sg13g2_sdfrbpq_1
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_master} {
    dict set flops [$inst getName] [clock_port [$inst findITerm CLK]]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && $master ne "sg13g2_slgcp_1"} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
# Scan data may pass through buffers that placement or repair inserted.
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::scan_master && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set out [[lindex [lsearch -all -inline -regexp [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] .] 0] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_sinks $out]
      }
    }
  }
  return $found
}
proc scan_port_net {net} {
  foreach bterm [$net getBTerms] {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set found [scan_port_net [$term getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set chains [dict get $settings SCAN_CHAINS]
set failures_before $failures
set seen {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] > 1} {
      fail "chain $chain forks at net [$net getName]"
    }
    if {![llength $sinks]} break
    set next [lindex $sinks 0]
    set name [$next getName]
    if {[dict exists $seen $name]} {
      fail "chain $chain loops or meets chain [dict get $seen $name] at $name"
      break
    }
    dict set seen $name $chain
    dict set clocks [dict get $flops $name] 1
    incr length
    set last $name
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$net ne "NULL"} {
    set net [scan_port_net $net]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$net in {NULL ""} || $out eq "NULL" || [$out getNet] ne $net} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[regexp {sync.*/stage1} $last]} {
    fail "chain $chain ends on synchroniser stage $last"
  }
  dict set lengths $chain $length
  set domain [lsort [dict keys $clocks]]
  if {$chain == $chains - 1} {
    if {$domain ne "pclk"} {
      fail "chain $chain, the pclk chain, holds flops of {$domain}"
    }
  } elseif {$domain ne "clk"} {
    fail "chain $chain holds flops of {$domain}, only clk belongs there"
  }
}
set unchained [expr {[dict size $flops] - [dict size $seen]}]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
set apb_flops [llength [lsearch -all [dict values $flops] pclk]]
if {[dict exists $lengths [expr {$chains - 1}]] && [dict get $lengths [expr {$chains - 1}]] != $apb_flops} {
  fail "the pclk chain has [dict get $lengths [expr {$chains - 1}]] flops of $apb_flops pclk flops"
}
set core_lengths {}
dict for {chain length} $lengths {
  if {$chain < $chains - 1} {
    lappend core_lengths $length
  }
}
if {[llength $core_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 2} {
    fail "clk chains differ by $spread flops: $core_lengths"
  }
}
if {$failures == $failures_before} {
  pass "scan: $chains chains of [join [dict values $lengths] {, }] flops, pclk flops on chain [expr {$chains - 1}]"
}

# Routing layers
# Signals stay on Metal1 to Metal5; TopMetal1 carries supplies only and
# TopMetal2 nothing.
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5" || [dict get $settings MIN_ROUTING_LAYER] ne "Metal2"} {
  fail "the flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getName] in {TopMetal2 TopVia2} || (!$supply && [$layer getRoutingLevel] > $top_level)} {
        incr high
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high shapes above Metal5 on signal nets or on TopMetal2"
} else {
  pass "layers: signals within Metal1 to Metal5, nothing on TopMetal2"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
