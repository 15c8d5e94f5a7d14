# Clock slew repair, after the tree and before the SRAM branch
#
# The specification's clock slew bar is 150 ps at every pin of the tree, at
# every corner. Run 12c's routed base had 107 register clock pins over it
# (339.9 ps at typical). The tree builder has no slew target of its own,
# and two shapes of net were left slow on a tree built from run 12c's
# placement (tree trial cts-e): a buffer driving 32 buffers where the
# builder had collapsed a gated tree's levels, and inner nets of the
# register tree about 700 um long with 0.18 pF of wire. The ECO leaves
# clock nets alone, so the tree stage is where their slew is repaired.
#
# Each round estimates the placed wires (flow/wire_rc.tcl, fitted to
# sign-off's extraction) and reads the worst load slew of every clock net
# at the corners loaded (the slow one binds). A net over CLOCK_SLEW_NS has
# its loads (registers, clock gates, the tree's buffers) grouped by place,
# at most 8 a group and each within CLOCK_GROUP_UM of the group's first
# load, farthest from the driver first. The group nearest the driver stays
# on it if it lies within CLOCK_NEAR_UM; every other group of two or more
# loads goes under a new buffer at its centre, so that its wire is short;
# a lone load farther than CLOCK_NEAR_UM gets a buffer halfway to it, which
# halves a long wire. A clock gate whose one load is near still drives it
# too slowly (run 13: 0.13 to 0.19 ns at the tree's root buffers below the
# gates), so it gets a small buffer beside it. The new cells are legalised, and the next round reads
# the nets again, up to CLOCK_SLEW_ROUNDS rounds. A clock port counts as the
# driver of its net, at its pin on the die's edge. The SRAM branch is built
# afterwards (sram_clock.tcl), which repairs its own nets the same way
# before it balances them.
#
# Distances run along the route that a wire can take. The SRAMs obstruct
# Metal1 to Metal4, and Metal5 runs east to west, so no vertical wire
# crosses a strip: a net whose driver and load lie on either side of a
# strip row is routed round it, through the spine or a corridor. Run 14's
# routed tree had 25 pins over the bar at slow (worst 0.445 ns), all at the
# end of such nets, 340 to 360 um apart on the placement estimate and about
# 1,000 um routed (0.2 to 0.3 pF of wire); the estimate, which ignores the
# strips, read them short. So every load farther along its route than
# CLOCK_SPLIT_UM gets a CLOCK_LONG_CELL on the way: at the gap's mouth on
# the load's side where the route goes round a strip, else halfway, moved
# to the nearer corner of the route where halfway falls beside a strip.
# Each net below then runs in one band or one gap, where the estimate
# holds.

namespace eval ::clock_slew {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable serial 0
}

# A buffer of MASTER at (x, y) dbu, its input on NET, its output on a new
# clock net that takes over ITERMS
proc ::clock_slew::buffer {master net iterms x y {prefix clk_slew}} {
  variable block
  variable serial
  incr serial
  while {[$block findInst "${prefix}_buf_$serial"] ne "NULL"} {
    incr serial
  }
  set buf [odb::dbInst_create $block $master "${prefix}_buf_$serial"]
  set out [odb::dbNet_create $block "${prefix}_net_$serial"]
  if {$buf eq "NULL" || $out eq "NULL"} {
    error "clock_slew: cannot create ${prefix}_buf_$serial"
  }
  $out setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$buf findITerm A] connect $net
  [$buf findITerm X] connect $out
  $buf setLocation $x $y
  $buf setPlacementStatus PLACED
}

# Macro boxes in dbu, read once: {xMin yMin xMax yMax}
proc ::clock_slew::macro_boxes {} {
  variable block
  variable boxes
  if {![info exists boxes]} {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[$inst isBlock]} {
        set b [$inst getBBox]
        lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }
  return $boxes
}

# 1 if a vertical wire at X from Y1 to Y2 runs over a macro
proc ::clock_slew::blocked {x y1 y2} {
  set lo [expr {min($y1, $y2)}]
  set hi [expr {max($y1, $y2)}]
  foreach b [macro_boxes] {
    lassign $b xa ya xb yb
    if {$x > $xa && $x < $xb && $hi > $ya && $lo < $yb} {
      return 1
    }
  }
  return 0
}

# 1 if (X, Y) lies on a macro or within MARGIN dbu of one (its halo, or
# the spine beside the strips), where no cell can stand
proc ::clock_slew::on_macro {x y margin} {
  foreach b [macro_boxes] {
    lassign $b xa ya xb yb
    if {$x > $xa - $margin && $x < $xb + $margin && $y > $ya - $margin && $y < $yb + $margin} {
      return 1
    }
  }
  return 0
}

# The route from (X1, Y1) to (X2, Y2) as its corner points: an L whose
# vertical leg is free, else round the macros through the nearest free
# vertical line just beside a macro's edge
proc ::clock_slew::path {x1 y1 x2 y2} {
  variable dbu
  if {![blocked $x2 $y1 $y2]} {
    return [list $x1 $y1 $x2 $y1 $x2 $y2]
  }
  if {![blocked $x1 $y1 $y2]} {
    return [list $x1 $y1 $x1 $y2 $x2 $y2]
  }
  set step [expr {2 * $dbu}]
  set best ""
  foreach b [macro_boxes] {
    foreach gx [list [expr {[lindex $b 0] - $step}] [expr {[lindex $b 2] + $step}]] {
      if {[blocked $gx $y1 $y2]} continue
      set len [expr {abs($x1 - $gx) + abs($x2 - $gx)}]
      if {$best eq "" || $len < $best_len} {
        set best $gx
        set best_len $len
      }
    }
  }
  if {$best eq ""} {
    return [list $x1 $y1 $x2 $y1 $x2 $y2]
  }
  return [list $x1 $y1 $best $y1 $best $y2 $x2 $y2]
}

proc ::clock_slew::length {points} {
  set len 0
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    set len [expr {$len + abs([lindex $points $i] - [lindex $points [expr {$i - 2}]])
                   + abs([lindex $points [expr {$i + 1}]] - [lindex $points [expr {$i - 1}]])}]
  }
  return $len
}

# Where a long route gets its buffer: the mouth of the gap on the load's
# side where the route goes round a strip, else the mouth on the driver's
# side, else halfway, moved to the route's first corner where halfway falls
# on or beside a macro. A point less than NEAR dbu along the route from
# either end gains nothing (a buffer legalised beside a mouth would get
# another there in the next round), so the next candidate is taken, and
# an empty list returned where none is left.
proc ::clock_slew::split_point {points near} {
  variable dbu
  set total [length $points]
  set margin [expr {20 * $dbu}]
  set candidates {}
  if {[llength $points] == 8} {
    lappend candidates [lrange $points 4 5] [lrange $points 2 3]
  }
  set half [expr {$total / 2.0}]
  set done 0.0
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    lassign [lrange $points [expr {$i - 2}] [expr {$i + 1}]] xa ya xb yb
    set seg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$done + $seg >= $half} {
      set f [expr {$seg > 0 ? ($half - $done) / $seg : 0.0}]
      set mid [list [expr {round($xa + $f * ($xb - $xa))}] [expr {round($ya + $f * ($yb - $ya))}]]
      if {[on_macro {*}$mid $margin]} {
        set mid [lrange $points 2 3]
      }
      lappend candidates $mid
      break
    }
    set done [expr {$done + $seg}]
  }
  foreach c $candidates {
    set from_driver [length [path {*}[lrange $points 0 1] {*}$c]]
    set to_load [length [path {*}$c {*}[lrange $points end-1 end]]]
    if {$from_driver >= $near && $to_load >= $near} {
      return $c
    }
  }
  return {}
}

# Groups of ITEMS ({key iterm x y ...}, in the order given) by place: the
# first free item seeds a group of at most eight items within GROUP_DBU of
# it. Returns {cx cy group} for each, at the group's centre.
proc ::clock_slew::group_by_place {items group_dbu} {
  set groups {}
  while {[llength $items] > 0} {
    lassign [lindex $items 0] key seed sx sy
    set group {}
    set rest {}
    foreach item $items {
      lassign $item key iterm x y
      if {[llength $group] < 8 && abs($x - $sx) + abs($y - $sy) <= $group_dbu} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set n [llength $group]
    set cx [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double($n))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 3}]] / double($n))}]
    lappend groups [list $cx $cy $group]
    set items $rest
  }
  return $groups
}

# Worst slew (ns) over the loads of NET, and the loads as {iterm x y}
proc ::clock_slew::loads {net} {
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "clock_slew: no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "clock_slew: no slew at $name"
    }
    set worst [expr {max($worst, $slew)}]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "clock_slew: no place for $name"
    }
    lappend loads [list $iterm $x $y]
  }
  return [list $worst $loads]
}

# One round over every clock net; returns {nets_over worst buffers_added}
proc ::clock_slew::round {limit group_um near_um master gate_buffer long_master {scope tree}} {
  variable block
  variable dbu
  set group_dbu [expr {$group_um * $dbu}]
  set near_dbu [expr {$near_um * $dbu}]
  set long_dbu [expr {$::env(CLOCK_LONG_UM) * $dbu}]
  set split_dbu [expr {$::env(CLOCK_SPLIT_UM) * $dbu}]
  set prefix [expr {$scope eq "sram" ? "sram_clk_slew" : "clk_slew"}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[string match "sram_clk_*" [$net getName]] != ($scope eq "sram")} continue
    lappend nets $net
  }
  set over 0
  set worst_all 0.0
  set added 0
  foreach net $nets {
    set driver ""
    set driver_name ""
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} { set macro 1 }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        lassign [$iterm getAvgXY] ok dx dy
        set driver_name [[[$iterm getInst] getMaster] getName]
      }
    }
    # A clock port drives its net from the die's edge
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
        set box [$bterm getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set driver_name "port"
      }
    }
    if {$macro || $driver eq ""} continue
    lassign [::clock_slew::loads $net] worst loads
    set worst_all [expr {max($worst_all, $worst)}]

    # Loads far along their route get a buffer on the way, grouped by
    # where it goes (within CLOCK_GROUP_UM, at most eight a buffer)
    set far 0
    set split {}
    foreach item $loads {
      lassign $item iterm x y
      set points [::clock_slew::path $dx $dy $x $y]
      set len [::clock_slew::length $points]
      set far [expr {max($far, $len)}]
      if {$limit < 1e9 && $len > $split_dbu} {
        set at [::clock_slew::split_point $points $near_dbu]
        if {[llength $at] == 2} {
          lappend split [list $iterm {*}$at $len]
        }
      }
    }
    if {[llength $split]} {
      # {id iterm x y length}, farthest first, by id among equals
      set split [lmap item $split {linsert $item 0 [[lindex $item 0] getId]}]
      set split [lsort -real -decreasing -index 4 [lsort -integer -index 0 $split]]
      set groups 0
      foreach entry [::clock_slew::group_by_place $split $group_dbu] {
        lassign $entry cx cy group
        ::clock_slew::buffer $long_master $net [lmap item $group {lindex $item 1}] $cx $cy $prefix
        incr groups
      }
      puts [format "clock_slew: %s (%s): %d loads, farthest %.0f um along its route, %d buffers on the way" \
        [$net getName] $driver_name [llength $loads] [expr {double($far) / $dbu}] $groups]
      incr added $groups
      continue
    }

    # Long nets get a strong driver
    # Run 13d's routed tree was slowest (0.807 ns at sign-off) on one-load
    # nets of 300 to 470 um behind the halfway buffers below, which the
    # router had detoured round the strips. The estimates read them under
    # 0.12 ns, so length rather than slew decides here.
    if {$limit < 1e9 && $far > $long_dbu && $driver_name ne "port" && [string match "sg13g2_buf_*" $driver_name]
        && $driver_name ne [$long_master getName]} {
      [$driver getInst] swapMaster $long_master
      puts [format "clock_slew: %s (%s): %.0f um to its farthest load, driver to %s" \
        [$net getName] $driver_name [expr {double($far) / $dbu}] [$long_master getName]]
      incr added
      continue
    }

    if {$worst <= $limit || [llength $loads] == 0} continue
    incr over

    # Groups by place, farthest from the driver first
    set keyed {}
    foreach item $loads {
      lassign $item iterm x y
      lappend keyed [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y [$iterm getId]]
    }
    set free [lsort -real -decreasing -index 0 [lsort -integer -index 4 $keyed]]
    set groups {}
    foreach entry [::clock_slew::group_by_place $free $group_dbu] {
      lassign $entry cx cy group
      lappend groups [list [expr {abs($cx - $dx) + abs($cy - $dy)}] $cx $cy $group]
    }
    set groups [lsort -real -index 0 $groups]

    # The nearest group stays on the driver if it is near, and if the
    # driver then keeps no more than eight loads
    set first 0
    if {[lindex $groups 0 0] <= $near_dbu && [llength $groups] > 1} {
      set first 1
      set kept [expr {[llength [lindex $groups 0 3]] + [llength $groups] - 1}]
      if {$kept > $::env(CLOCK_FANOUT_MAX)} {
        set first 0
      }
    }
    set moved 0
    foreach entry [lrange $groups $first end] {
      lassign $entry d cx cy group
      set iterms [lmap item $group {lindex $item 1}]
      if {[llength $group] > 1} {
        ::clock_slew::buffer $master $net $iterms $cx $cy $prefix
      } elseif {$d > $near_dbu} {
        set at [::clock_slew::split_point [::clock_slew::path $dx $dy $cx $cy] $near_dbu]
        if {[llength $at] != 2} {
          set at [list [expr {($cx + $dx) / 2}] [expr {($cy + $dy) / 2}]]
        }
        ::clock_slew::buffer $long_master $net $iterms {*}$at $prefix
      } elseif {$driver_name eq $::env(CLOCK_GATE_CELL)} {
        # The clock gate has one drive strength, too weak for the 16 fF
        # input of the tree's root buffer below it
        ::clock_slew::buffer $gate_buffer $net $iterms $dx $dy $prefix
      } else {
        continue
      }
      incr moved
      incr added
    }
    puts [format "clock_slew: %s (%s): %d loads, %.3f ns, %d groups, %d under new buffers" \
      [$net getName] $driver_name [llength $loads] $worst [llength $groups] $moved]
  }
  return [list $over $worst_all $added]
}

# Clock nets in SCOPE with more loads than the Liberty fanout limit, which
# binds clock nets too, get every load under new buffers, at most eight a
# buffer and grouped by place. Every load then sits one stage lower, so the
# net's loads stay balanced among themselves. Returns the buffers added.
proc ::clock_slew::split_fanout {master scope} {
  variable block
  set limit $::env(CLOCK_FANOUT_MAX)
  set prefix [expr {$scope eq "sram" ? "sram_clk_fanout" : "clk_fanout"}]
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      if {[string match "sram_clk_*" [$net getName]] != ($scope eq "sram")} continue
      lappend nets $net
    }
    set split 0
    foreach net $nets {
      set loads {}
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          lappend loads [list $iterm $x $y [$iterm getId]]
        }
      }
      if {[llength $loads] <= $limit} continue
      if {$driver ne ""} {
        lassign [$driver getAvgXY] ok dx dy
      } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      }

      # Farthest load from the driver seeds a group of its nearest loads
      set free [lsort -integer -index 3 $loads]
      set groups 0
      while {[llength $free] > 0} {
        set seed ""
        set seed_d -1
        foreach item $free {
          lassign $item iterm x y
          set d [expr {abs($x - $dx) + abs($y - $dy)}]
          if {$d > $seed_d} {
            set seed $item
            set seed_d $d
          }
        }
        lassign $seed iterm sx sy
        set keyed [lmap item $free {
          list [expr {abs([lindex $item 1] - $sx) + abs([lindex $item 2] - $sy)}] $item
        }]
        set keyed [lsort -integer -index 0 $keyed]
        set group [lmap entry [lrange $keyed 0 [expr {$limit - 1}]] {lindex $entry 1}]
        set free [lmap entry [lrange $keyed $limit end] {lindex $entry 1}]
        set n [llength $group]
        set cx [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double($n))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double($n))}]
        ::clock_slew::buffer $master $net [lmap item $group {lindex $item 0}] $cx $cy $prefix
        incr groups
      }
      puts [format "clock_slew: %s: %d loads over the fanout limit, split under %d buffers" \
        [$net getName] [llength $loads] $groups]
      incr split
      incr added $groups
    }
    if {!$split} break
  }
  return $added
}

# Rounds until no net in SCOPE (tree or sram) is over the limit; returns
# the buffers added
proc ::clock_slew::repair {scope} {
  set limit [expr {double($::env(CLOCK_SLEW_NS))}]
  set master [[ord::get_db] findMaster $::env(CLOCK_SLEW_CELL)]
  set gate_buffer [[ord::get_db] findMaster $::env(CLOCK_SLEW_GATE_CELL)]
  set long_master [[ord::get_db] findMaster $::env(CLOCK_LONG_CELL)]
  if {$master eq "NULL" || $gate_buffer eq "NULL" || $long_master eq "NULL"} {
    error "clock_slew: no master $::env(CLOCK_SLEW_CELL), $::env(CLOCK_SLEW_GATE_CELL) or $::env(CLOCK_LONG_CELL)"
  }
  set total 0
  for {set r 1} {$r <= $::env(CLOCK_SLEW_ROUNDS)} {incr r} {
    estimate_parasitics -placement
    lassign [round $limit $::env(CLOCK_GROUP_UM) $::env(CLOCK_NEAR_UM) $master $gate_buffer $long_master $scope] over worst added
    utl::info FLW 982 [format "clock_slew: %s round %d, %d clock nets over %.3f ns (worst %.3f), %d buffers added or upsized" \
      $scope $r $over $limit $worst $added]
    if {$added == 0} break
    incr total $added
    global_connect
    detailed_placement
  }
  set split [::clock_slew::split_fanout $master $scope]
  if {$split > 0} {
    incr total $split
    global_connect
    detailed_placement
  }
  estimate_parasitics -placement
  lassign [round 1e9 $::env(CLOCK_GROUP_UM) $::env(CLOCK_NEAR_UM) $master $gate_buffer $long_master $scope] over worst added
  utl::info FLW 983 [format "clock_slew: %s, %d buffers in all; worst clock load slew %.3f ns" $scope $total $worst]
  return $total
}

# Registers whose D comes from a data input port or whose Q reaches a data
# output port, through logic only
proc ::clock_slew::port_registers {} {
  variable block
  set seen [dict create]
  set registers [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp $::env(CLOCK_PORT_PATTERN) [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  # Input side
  while {[llength $forward] > 0} {
    set net [lindex $forward 0]
    set forward [lrange $forward 1 end]
    if {[dict exists $seen f[$net getId]] || [$net getSigType] eq "CLOCK"} continue
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_*df*" $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] 1
        }
      } elseif {![$inst isBlock] && ![string match "*lgcp*" $master] && ![regexp {^sg13g2_dl[lh]} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend forward [$out getNet]
          }
        }
      }
    }
  }

  # Output side
  while {[llength $backward] > 0} {
    set net [lindex $backward 0]
    set backward [lrange $backward 1 end]
    if {[dict exists $seen b[$net getId]]} continue
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_*df*" $master]} {
        dict set registers [$inst getName] 1
      } elseif {![$inst isBlock] && ![string match "*lgcp*" $master] && ![regexp {^sg13g2_dl[lh]} $master]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND CLOCK}} {
            lappend backward [$in getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# Port registers clocked more than CLOCK_PORT_SKEW_NS before their clock's
# mean register arrival (late, slow corner, SRAMs left out) get a buffer
# ahead of them on their leaf net, one stage a round. Returns the buffers
# added.
proc ::clock_slew::balance_ports {} {
  variable block
  variable dbu
  variable serial
  set margin $::env(CLOCK_PORT_SKEW_NS)
  set cell $::env(CLOCK_PORT_CELL)
  set registers [lsort [::clock_slew::port_registers]]
  if {[llength $registers] == 0} {
    error "clock_slew: no port registers found"
  }
  set added 0
  for {set round 1} {$round <= $::env(CLOCK_PORT_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set early 0
    set counted 0
    set worst 0.0
    set inserted 0
    foreach clock {clk pclk} {
      set arrivals [dict create]
      set sum 0.0
      foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} continue
        set t [get_property $pin arrival_max_rise]
        if {$t eq "" || $t > 1e6} continue
        dict set arrivals [$inst getName] [list $t $pin $iterm]
        set sum [expr {$sum + $t}]
      }
      if {[dict size $arrivals] == 0} {
        error "clock_slew: no clocked registers on $clock"
      }
      set mean [expr {$sum / [dict size $arrivals]}]

      # Early port registers by leaf net
      set leaves [dict create]
      foreach inst $registers {
        if {![dict exists $arrivals $inst]} continue
        incr counted
        lassign [dict get $arrivals $inst] t pin iterm
        set gap [expr {$mean - $t}]
        set worst [expr {max($worst, abs($gap))}]
        if {$gap <= $margin} continue
        incr early
        dict lappend leaves [[$iterm getNet] getName] [list $iterm $pin]
      }
      dict for {name entries} $leaves {
        set iterms [lmap entry $entries {lindex $entry 0}]
        set pins [lmap entry $entries {lindex $entry 1}]
        set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        incr serial
        insert_buffer -buffer_cell $cell -location [list $x $y] \
          -load_pins $pins \
          -buffer_name clk_port_buf_$serial -net_name clk_port_net_$serial
        [[lindex $iterms 0] getNet] setSigType CLOCK
        incr inserted
      }
    }
    utl::info FLW 984 [format "clock_slew: port round %d, %d port registers timed, %d over %.2f ns before the mean (worst %.3f ns from it), %d buffers added" \
      $round $counted $early $margin $worst $inserted]
    if {$inserted == 0} break
    incr added $inserted
    global_connect
    detailed_placement
  }
  return $added
}

# Leaf buffers of CLOCK_LEAF_CELL
# The tree builder clusters only the ungated registers of a clock under
# its sink buffer, and gives the leaves of every other tree (the gated
# ones, and the register groups of flow/clock_regions.tcl) its tree
# buffer. A buffer that drives registers alone is given the smaller
# CLOCK_LEAF_CELL, and keeps it where its registers' slew on the
# estimates stays within CLOCK_SLEW_NS. Returns the number of buffers
# changed.
proc ::clock_slew::leaves {} {
  variable block
  if {![info exists ::env(CLOCK_LEAF_CELL)] || $::env(CLOCK_LEAF_CELL) eq ""} {
    return 0
  }
  set small [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
  if {$small eq "NULL"} {
    error "clock_slew: no master $::env(CLOCK_LEAF_CELL)"
  }
  set limit [expr {double($::env(CLOCK_SLEW_NS))}]
  set swapped {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match "sram_clk_*" [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match "sg13g2_buf_*" [$master getName]] || $master eq $small} continue
    set count 0
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      incr count
      if {![string match "*dfr*" [[[$iterm getInst] getMaster] getName]]} {
        set registers 0
        break
      }
    }
    if {!$registers || $count == 0 || $count > $::env(CLOCK_FANOUT_MAX)} continue
    $inst swapMaster $small
    lappend swapped [list $inst $master $net]
  }
  estimate_parasitics -placement
  set kept 0
  foreach entry $swapped {
    lassign $entry inst master net
    lassign [::clock_slew::loads $net] worst loads
    if {$worst > $limit} {
      $inst swapMaster $master
    } else {
      incr kept
    }
  }
  utl::info FLW 962 [format "clock_slew: %d of %d leaf buffers to %s" $kept [llength $swapped] [$small getName]]
  return $kept
}

set_propagated_clock [all_clocks]
set total [::clock_slew::leaves]
incr total [::clock_slew::repair tree]
