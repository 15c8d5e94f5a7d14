# Far clock loads under buffers of their own
#
# A gated clock whose registers stand in both corridors got leaf nets of
# up to 1.8 mm from the tree, and 57 register clock pins saw 335 ps of
# slew at the typical corner against the specification's 150 ps (run 09).
# The long nets were the tree's inner ones: a buffer driving the next
# level's buffers at both ends of the die, whose slow edges the leaf
# buffers passed on. xeng_split_far_clock_loads walks every clock net
# whose worst load slew (the timer's, over the corners loaded) exceeds
# slew_ns. Its loads (registers, clock gates and the tree's buffers) are
# grouped by place, the farthest first, each group holding the loads within
# group_um of its first one, at most eight. A group whose centre stands
# more than far_um from the net's driver is moved to a new buffer at that
# centre, so that the long wire ends on one buffer input and the loads hang
# on a short net. Loads near the driver stay where they are.
#
# Every clock net split this way costs its far loads a buffer's delay. A
# trial that split every net with loads farther than 450 um at the tree
# stage, slew or not, added 353 buffers on 186 nets and doubled the tree
# repair's hold buffers (run 11), so the split waits for the routed
# layout's parasitics (flow/eco.tcl) and touches only nets with a slew to
# mend. The ECO's incremental routing did not carry its nets through (runs
# 12a and 12b), so the flow has it off (CLOCK_FAR_SPLIT = 0); the ECO
# still uses xeng_clock_buffer for clock nets of more than 8 loads.

# A buffer of MASTER named NAME_buf at (x, y) dbu, its input on NET and
# its output on a new clock net NAME_net that takes over ITERMS
proc xeng_clock_buffer {master net iterms name x y} {
  set block [ord::get_db_block]
  set buf [odb::dbInst_create $block $master "${name}_buf"]
  set out [odb::dbNet_create $block "${name}_net"]
  if {$buf eq "NULL" || $out eq "NULL"} {
    error "clock_split: cannot create ${name}_buf or ${name}_net"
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
  return $buf
}

proc xeng_split_far_clock_loads {group_um far_um slew_ns buffer_master prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set group_dbu [expr {$group_um * $dbu}]
  set far_dbu [expr {$far_um * $dbu}]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "clock_split: no master $buffer_master"
  }
  set added 0
  set nets 0
  # The list of nets is taken first, since the loop creates nets.
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
  foreach net $clock_nets {
    if {[string match "sram_clk_net_*" [$net getName]]} continue
    set driver ""
    set loads {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set macro 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$macro || $driver eq "" || [llength $loads] == 0} continue
    set worst 0.0
    foreach item $loads {
      set iterm [lindex $item 0]
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "clock_split: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_ns} continue
    lassign [$driver getAvgXY] ok dx dy
    # Farthest from the driver first
    set keyed {}
    foreach item $loads {
      lassign $item iterm x y
      lappend keyed [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y [$iterm getId]]
    }
    set free [lsort -real -decreasing -index 0 [lsort -integer -index 4 $keyed]]
    set groups {}
    while {[llength $free] > 0} {
      lassign [lindex $free 0] dist seed sx sy
      set group {}
      set rest {}
      foreach item $free {
        lassign $item d iterm x y
        if {[llength $group] < 8 && abs($x - $sx) + abs($y - $sy) <= $group_dbu} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      lappend groups $group
      set free $rest
    }
    set split_here 0
    foreach group $groups {
      set n [llength $group]
      set cx [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double($n))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 3}]] / double($n))}]
      if {abs($cx - $dx) + abs($cy - $dy) <= $far_dbu} continue
      incr added
      incr split_here
      xeng_clock_buffer $master $net [lmap item $group {lindex $item 1}] "${prefix}_$added" $cx $cy
    }
    if {$split_here > 0} {
      incr nets
      puts "clock_split: [$net getName]: load slew [format %.3f $worst] ns, $split_here of [llength $groups] groups moved under buffers"
    }
  }
  utl::info FLW 981 "clock_split: $added buffers on $nets clock nets (load slew over $slew_ns ns, groups of $group_um um, farther than $far_um um)"
  return $added
}
