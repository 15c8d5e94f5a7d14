# SRAM clock branch, built once the register tree stands (constraints
# document, "SRAM clock branch").
#
# The twenty SRAM clock pins, detached before the tree by cts_pre.tcl, are
# grouped by strip side and by the channel or band that they face, one leaf
# buffer per group (at most four pins, against the fanout limit of 8). One
# trunk buffer above the stack drives the six leaves, and a chain of delay
# cells ahead of the trunk, fed from the clock port's net, sets the offset.
#
# Tuning reads the late arrival at the slow corner in the flow's session:
# a leaf that arrives more than SRAM_SPREAD_NS before the latest gets a
# buffer ahead of it (one buffer is about 0.11 ns), then the chain grows until the SRAMs' mean arrival
# lies SRAM_OFFSET_NS (default 0.5) or less before the registers' mean.
# scripts/clock_report.tcl measures the result one corner at a time.

namespace eval ::sram_clock {
  variable block [ord::get_db_block]
  variable serial 0
}

proc ::sram_clock::um {dbu} {
  variable block
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc ::sram_clock::dbu {um} {
  variable block
  return [expr {int(round($um * [$block getDbUnitsPerMicron]))}]
}

# A buffer of MASTER at (x, y) um, input on net IN, output on a new net.
proc ::sram_clock::add_buffer {master_name in x y} {
  variable block
  variable serial
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "sram_clock: no master $master_name"
  }
  incr serial
  set inst [odb::dbInst_create $block $master "sram_clk_buf_$serial"]
  set out [odb::dbNet_create $block "sram_clk_net_$serial"]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in
  [$inst findITerm X] connect $out
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return [list $inst $out]
}

# Late arrival of the rising edge at an iterm, in ns
proc ::sram_clock::arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc ::sram_clock::register_mean {} {
  set sum 0.0
  set n 0
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_property [get_cells [get_full_name [$pin instance]]] ref_name]
    if {$cell eq $::env(SRAM_NAME)} {
      continue
    }
    set t [get_property $pin arrival_max_rise]
    if {$t eq "" || $t > 1e6} {
      continue
    }
    set sum [expr {$sum + $t}]
    incr n
  }
  if {!$n} {
    error "sram_clock: no clocked registers on clk"
  }
  return [expr {$sum / $n}]
}

proc ::sram_clock::build {} {
  variable block
  set pins {}
  foreach item $::sram_clock_pins {
    lassign $item inst_name term
    set iterm [[$block findInst $inst_name] findITerm $term]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "sram_clock: no location for $inst_name/$term"
    }
    lappend pins [list $iterm [um $x] [um $y]]
  }
  set core [$block getCoreArea]
  set xmid [um [expr {([$core xMin] + [$core xMax]) / 2}]]

  # Groups: west or east of the core's middle, then pins less than 100 um
  # apart in y (the two pin rows that face one channel)
  set groups {}
  foreach side {west east} {
    set mine {}
    foreach p $pins {
      if {($side eq "west") == ([lindex $p 1] < $xmid)} {
        lappend mine $p
      }
    }
    set mine [lsort -real -index 2 $mine]
    set current {}
    set last_y ""
    foreach p $mine {
      if {$last_y ne "" && [lindex $p 2] - $last_y > 100.0} {
        lappend groups $current
        set current {}
      }
      lappend current $p
      set last_y [lindex $p 2]
    }
    if {[llength $current]} {
      lappend groups $current
    }
  }

  # Trunk above the stack's middle, fed from the clock port's net
  set stack_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
      set stack_top [expr {max($stack_top, [um [[$inst getBBox] yMax]])}]
    }
  }
  set clk [$block findNet clk]
  set ::sram_clock::chain_in $clk
  lassign [add_buffer sg13g2_buf_16 $clk $xmid [expr {$stack_top + 30.0}]] trunk trunk_net
  set ::sram_clock::trunk $trunk
  set ::sram_clock::trunk_net $trunk_net
  set ::sram_clock::chain {}

  set ::sram_clock::leaves {}
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    foreach p $group {
      set sx [expr {$sx + [lindex $p 1]}]
      set sy [expr {$sy + [lindex $p 2]}]
    }
    set n [llength $group]
    lassign [add_buffer sg13g2_buf_8 $trunk_net [expr {$sx / $n}] [expr {$sy / $n}]] leaf leaf_net
    foreach p $group {
      [lindex $p 0] connect $leaf_net
    }
    lappend ::sram_clock::leaves [list $leaf [lmap p $group {lindex $p 0}]]
  }
  puts "sram_clock: [llength $pins] pins in [llength $groups] groups: [lmap g $groups {llength $g}]"
}

# Latest arrival at the pins of one leaf
proc ::sram_clock::leaf_arrival {leaf} {
  set worst -1e9
  foreach iterm [lindex $leaf 1] {
    set worst [expr {max($worst, [arrival $iterm])}]
  }
  return $worst
}

proc ::sram_clock::update {} {
  estimate_parasitics -placement
}

# Buffers ahead of early leaves until the leaves lie within the spread
proc ::sram_clock::balance {spread} {
  for {set round 0} {$round < 6} {incr round} {
    update
    set times [lmap leaf $::sram_clock::leaves {leaf_arrival $leaf}]
    set latest [tcl::mathfunc::max {*}$times]
    set moved 0
    foreach leaf $::sram_clock::leaves t $times {
      if {$latest - $t > $spread} {
        set inst [lindex $leaf 0]
        set a [$inst findITerm A]
        set net [$a getNet]
        lassign [$inst getLocation] x y
        $a disconnect
        lassign [add_buffer sg13g2_buf_4 $net [um $x] [um $y]] pad pad_net
        $a connect $pad_net
        incr moved
      }
    }
    puts [format "sram_clock: balance round %d leaves %s padded %d" $round \
            [join [lmap t $times {format %.3f $t}] " "] $moved]
    if {!$moved} {
      return
    }
  }
}

# Delay cells ahead of the trunk until the offset is at most the target.
# The register tree does not change here, so its mean is read at the start
# and again at the end.
proc ::sram_clock::tune {target} {
  update
  set reg [register_mean]
  for {set round 0} {$round < 40} {incr round} {
    update
    set times {}
    foreach leaf $::sram_clock::leaves {
      foreach iterm [lindex $leaf 1] {
        lappend times [arrival $iterm]
      }
    }
    set sum 0.0
    foreach t $times { set sum [expr {$sum + $t}] }
    set sram [expr {$sum / [llength $times]}]
    set offset [expr {$reg - $sram}]
    set need [expr {$offset - $target}]
    puts [format "sram_clock: round %d registers %.3f SRAMs %.3f offset %.3f ns" $round $reg $sram $offset]
    if {$need <= 0.06} {
      set reg [register_mean]
      set offset [expr {$reg - $sram}]
      puts [format "sram_clock: registers %.3f SRAMs %.3f offset %.3f ns" $reg $sram $offset]
      return $offset
    }
    if {$need > 1.0} {
      set master sg13g2_dlygate4sd3_1
    } elseif {$need > 0.4} {
      set master sg13g2_dlygate4sd1_1
    } else {
      set master sg13g2_buf_2
    }
    # The new cell goes between the chain's last net and the trunk
    set a [$::sram_clock::trunk findITerm A]
    set net [$a getNet]
    lassign [$::sram_clock::trunk getLocation] x y
    $a disconnect
    lassign [add_buffer $master $net [um $x] [um [expr {$y + 0}]]] cell cell_net
    $a connect $cell_net
    lappend ::sram_clock::chain [[$cell getMaster] getName]
  }
  error "sram_clock: offset not reached in 40 rounds"
}

# After the tree's repairs, which add slew buffers to the branch and move
# the registers' mean, the chain is shortened from the trunk's end, one cell
# at a time, while the offset is under the target by more than 0.06 ns.
proc ::sram_clock::mean_offset {} {
  update
  set times {}
  foreach leaf $::sram_clock::leaves {
    foreach iterm [lindex $leaf 1] {
      lappend times [arrival $iterm]
    }
  }
  set sum 0.0
  foreach t $times { set sum [expr {$sum + $t}] }
  return [expr {[register_mean] - $sum / [llength $times]}]
}

# A cell of MASTER between the chain's last net and the trunk
proc ::sram_clock::push {master} {
  set a [$::sram_clock::trunk findITerm A]
  set net [$a getNet]
  lassign [$::sram_clock::trunk getLocation] x y
  $a disconnect
  lassign [add_buffer $master $net [um $x] [um $y]] cell cell_net
  $a connect $cell_net
  return $cell
}

proc ::sram_clock::retune {target} {
  variable block
  set removed 0
  set offset [mean_offset]
  while {$target - $offset > 0.06} {
    set a [$::sram_clock::trunk findITerm A]
    set net [$a getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sram_clk_buf_*" [[$driver getInst] getName]]} {
      break
    }
    set cell [$driver getInst]
    set in [[$cell findITerm A] getNet]
    $a disconnect
    $a connect $in
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
    set offset [mean_offset]
  }

  # A removed delay cell can take 0.2 to 0.4 ns at once (tree trial 15:
  # 0.793 ns against 0.65), so buffers of about 0.1 ns go back in while
  # the offset is over the target by more than 0.06 ns. The trunk is never
  # left on a delay cell, whose output read 0.187 ns of slew at the trunk's
  # input on trial 15's global route.
  set added 0
  while {$offset - $target > 0.06 && $added < 4} {
    push sg13g2_buf_2
    incr added
    set offset [mean_offset]
  }
  set driver [[[$::sram_clock::trunk findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match "sg13g2_dlygate*" [[[$driver getInst] getMaster] getName]]} {
    push sg13g2_buf_2
    incr added
    set offset [mean_offset]
  }
  puts [format "sram_clock: retune removed %d chain cells and added %d buffers, offset %.3f ns" $removed $added $offset]
  return [expr {$removed + $added}]
}

::sram_clock::build
# One trunk across the stack gave 0.37 ns of slew at slow (run 13)
::clock_slew::repair sram
::sram_clock::balance [expr {[info exists ::env(SRAM_SPREAD_NS)] ? $::env(SRAM_SPREAD_NS) : 0.05}]
set ::sram_clock::offset [::sram_clock::tune [expr {[info exists ::env(SRAM_OFFSET_NS)] ? $::env(SRAM_OFFSET_NS) : 0.5}]]
puts "sram_clock: chain [llength $::sram_clock::chain] cells ($::sram_clock::chain), offset [format %.3f $::sram_clock::offset] ns"
