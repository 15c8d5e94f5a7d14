# ECO on the routed database, with the parasitics that sign-off extracted
# from it (one SPEF a corner). It mends the last misses of sign-off's
# timing and electrical checks and leaves everything else as routed:
#   * slew, capacitance and fanout over the limits at the three corners
#     (repair_design),
#   * setup and hold in mode func at the slow and fast corners
#     (repair_timing, without gate cloning),
#   * hold in mode shift (the shift SDC read over func's, hold only).
# Clock nets, the tree's cells and every cell that the repair leaves alone
# stay where they are.
#
#   ECO_IN, ECO_OUT           routed database in, database out
#   ECO_SPEF_SLOW, _TYP, _FAST sign-off's SPEF of ECO_IN at each corner
#   ECO_FUNC_SDC, ECO_SHIFT_SDC
#   SLOW_LIBS, TYP_LIBS, FAST_LIBS, DONT_USE_CELLS, FILL_CELLS, ECO_DRC_REPORT
#   ECO_TRIAL                 1: stop before detailed routing, write nothing
# Steps that a revision switches on (the base sets none):
#   ECO_CLOCK_SLEW            ns: clock pins over it get a repeater
#   ECO_SRAM_SPREAD_MAX       ns: earliest SRAM clock leaf delayed while the spread is over it
#   ECO_SRAM_OFFSET_MAX       ns: SRAM clock branch delayed while over it
#   ECO_WEAK_SLACK            ns: weak drivers of long nets on paths under it
#   ECO_RESET_SPLIT           1: reset pins moved off hold delay cells
#   ECO_PORT_SKEW_MAX         ns: late port registers' delay buffers removed while over it
#   ECO_REROUTE_NETS          signal nets routed again, whose extraction left a pin apart
#   ECO_MACRO_MARGIN          percent: SRAM pins count as over this far under their limits (default 20)
#   ECO_MACRO_CAP_MARGIN      percent: the same for SRAM outputs' capacitance (default ECO_MACRO_MARGIN)
#   ECO_ROUTED_SETUP_MARGIN   ns: setup repaired again to it on the global routes of the changed nets

source [file join [file dirname [info script]] eco_common.tcl]

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Drivers of pins that repair_design leaves over their limit
# It left nine SRAM address pins over the macro's 0.6 ns in run 13d's ECO,
# each driven by a one-unit gate 50 um away, so those drivers go up one
# drive strength at a time, up to three rounds.
#
# SRAM pins count as over from ECO_MACRO_MARGIN percent under their limit:
# the ECO's own routing moves the nets that it touches and their
# neighbours, and run 14's sign-off found an SRAM address pin at 0.6129 ns
# that the ECO had read at 0.533 ns (10% under the macro's 0.5952 ns), and
# an SRAM data output at 65.15 fF against 64 fF. The SRAM's limits are read
# from its Liberty view at the slow corner.
set macro_margin [expr {[info exists ::env(ECO_MACRO_MARGIN)] ? $::env(ECO_MACRO_MARGIN) : 20}]
proc liberty_limit {attribute} {
  set value ""
  foreach lib $::env(SLOW_LIBS) {
    if {![string match "*RM_IHPSG13*" [file tail $lib]]} continue
    set f [open $lib]
    foreach line [split [read $f] "\n"] {
      if {[regexp "^\\s*${attribute}\\s*:\\s*\"?(\[0-9.eE+-\]+)\"?" $line -> v]} {
        set value [expr {$value eq "" ? $v : min($value, $v)}]
      }
    }
    close $f
  }
  if {$value eq ""} {
    error "eco: no $attribute in the SRAM's slow Liberty view"
  }
  return $value
}
# SRAM outputs count as over from ECO_MACRO_CAP_MARGIN percent under the
# capacitance limit (default: ECO_MACRO_MARGIN). In run 31's blanking
# revision u_acc_s1_l0/u_macro/A_DOUT[20] read 50.5 fF on the ECO's input
# extraction and 50.6 fF after its global routes, and sign-off found
# 68.28 fF against 64 fF once the ECO had routed it again.
set macro_cap_margin [expr {[info exists ::env(ECO_MACRO_CAP_MARGIN)] ? $::env(ECO_MACRO_CAP_MARGIN) : $macro_margin}]
set sram_slew_limit [liberty_limit max_transition]
set sram_cap_limit [liberty_limit max_capacitance]
puts [format "eco: SRAM pins over %.4f ns slew (%d%% under the limit) or %.4f pF (%d%% under) count as over" \
        [expr {$sram_slew_limit * (100 - $macro_margin) / 100.0}] $macro_margin \
        [expr {$sram_cap_limit * (100 - $macro_cap_margin) / 100.0}] $macro_cap_margin]

# SRAM signal pins as {name iterm} (clock pins left out)
set sram_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend sram_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $iterm]
  }
}

# Total capacitance (pF) of the net at an output pin, at the slow corner
proc net_cap {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return 0.0
  }
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  # A range (rise-fall) reads as two numbers; the first pattern took both
  # as one until run 20's trial
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> lo hi]} {
    error "eco: no capacitance for [get_full_name $net]"
  }
  return [expr {$hi eq "" ? $lo : max($lo, $hi)}]
}

# Each SRAM signal pin's reading as {name kind value}: an input's slew
# (ns) or the capacitance of an output's net (pF)
proc eco_sram_readings {} {
  global sram_pins
  set readings {}
  foreach item $sram_pins {
    lassign $item name iterm
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {[$iterm isInputSignal]} {
      set slew [get_property $pin slew_max]
      if {$slew ne ""} {
        lappend readings [list $name slew $slew]
      }
    } elseif {[$iterm isOutputSignal]} {
      lappend readings [list $name cap [net_cap $pin]]
    }
  }
  return $readings
}

proc eco_violating_pins {} {
  global sram_slew_limit sram_cap_limit macro_margin macro_cap_margin
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set slew_bar [expr {$sram_slew_limit * (100 - $macro_margin) / 100.0}]
  set cap_bar [expr {$sram_cap_limit * (100 - $macro_cap_margin) / 100.0}]
  foreach reading [eco_sram_readings] {
    lassign $reading name kind value
    if {($kind eq "slew" && $value > $slew_bar) || ($kind eq "cap" && $value > $cap_bar)} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The SRAM pins over their bars on sign-off's extraction of the routed
# input, read before any edit: once repair_design and the steps below have
# touched a net or its neighbours, the session times it on estimates. In
# run 31's blanking revision u_acc_s1_l2/u_macro/A_ADDR[2] and
# u_acc_s0_l3/u_macro/A_ADDR[2] read 0.597 and 0.579 ns here, each behind
# an sg13g2_o21ai_1, which has no larger size; the mending below then read
# them under 0.456 ns and left them, and sign-off found 0.694 and
# 0.685 ns against 0.5952 ns. The first mending treats these pins as over
# whatever it reads later.
set sram_over_routed {}
set sram_pin_names [lmap item $sram_pins {lindex $item 0}]
foreach name [eco_violating_pins] {
  if {$name in $sram_pin_names} {
    lappend sram_over_routed $name
  }
}
puts "eco: [llength $sram_over_routed] SRAM pins over their bars on the routed extraction"



# Slew, capacitance and fanout of signal nets
# Capacitance from 20% under the limits: run 15's sign-off found a
# fanout buffer at 300.3 fF against 300 fF on a net that the ECO's routing
# moved
repair_design -slew_margin 10 -cap_margin 20

# Shared by the steps below
set dbu [$block getDbUnitsPerMicron]
proc eco_env {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}
# The net that feeds a timer pin, and the cell that drives it: after
# insert_buffer -load_pins, the new buffer and its net (insert_buffer adds
# a number to the names that it is given)
proc eco_load_net {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "eco: no driven net at [get_full_name $pin]"
  }
  return $net
}
proc eco_driver_name {net} {
  return [[[$net getFirstOutput] getInst] getName]
}
# The timer's pin for an odb pin, or "" where the names do not match
proc eco_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
  }
  if {[llength $pin] != 1} {
    return ""
  }
  return $pin
}

# These come after repair_design, which sets up the legaliser that
# insert_buffer -location needs (before it, insert_buffer stopped in
# dpl::Opendp::pointOffMacro).

# Back to mode func after shift
# read_sdc adds to what stands, so the shift SDC's path exceptions stay
# when the func SDC is read over it, and one of them is shift's own:
# set_max_delay 32.0 from rst_n to pclk, against func's 7.5 ns. Run 19's
# and run 20's first ECO timed u_regs/u_core_flag's recovery from rst_n at
# 32 ns so, put a 0.80 ns delay cell on rst_n for a shift removal margin,
# read the path at +23.87 ns and left it at -0.570 ns for sign-off. Each
# exception that the shift SDC has and the func SDC lacks is unset first
# (by its -from and -to; the ECO stops on one that it cannot read so).
proc eco_shift_only_exceptions {} {
  set lines {}
  foreach mode {ECO_SHIFT_SDC ECO_FUNC_SDC} {
    set f [open $::env($mode)]
    set found {}
    foreach line [split [read $f] "\n"] {
      set line [string trim $line]
      if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line]} {
        lappend found $line
      }
    }
    close $f
    lappend lines $found
  }
  lassign $lines shift func
  set only {}
  foreach line $shift {
    if {$line ni $func} {
      lappend only $line
    }
  }
  return $only
}
proc eco_read_func_sdc {} {
  foreach line [eco_shift_only_exceptions] {
    if {[string match "*-through*" $line] || ![regexp {\s-from\s+(\[[^]]*\])} $line -> from] ||
        ![regexp {\s-to\s+(\[[^]]*\])} $line -> to]} {
      error "eco: cannot undo the shift SDC's exception '$line'"
    }
    unset_path_exceptions -from [uplevel #0 [list subst $from]] -to [uplevel #0 [list subst $to]]
    puts "eco: unset before func: $line"
  }
  read_sdc $::env(ECO_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Clock pins over the clock slew bar (ECO_CLOCK_SLEW, ns; unset: no step)
# The project's clock report fails a tree pin over 0.150 ns at any corner.
# The blanking revision's clock nets are routed without the tree's
# non-default rules, and run 19's sign-off found 10 pins over the bar at
# slow (worst 0.279 ns), all at the far end of routes of 500 um and more
# from an sg13g2_buf_16. The pins over the bar on each net are grouped by
# place (flow/clock_slew.tcl, whose procedures are read here without its
# main body), and each group gets a repeater of the driver's size where
# the tree stage would put one: at the split point of the route round the
# strips; where that is too near either end, halfway along the route, or
# at the route's corner nearest halfway, off the macros; else at the
# group. Where the route from the driver to that point is still longer
# than the tree stage's CLOCK_SPLIT_UM (400 um), a second repeater goes on
# the way, as the tree stage's next round would put it: the first version
# (trial 20b) put one repeater at the far mouth of an 880 um route, and
# sign-off read 0.265 ns at its input. The new nets are clock nets like
# the rest of the tree. They have no wire in this session until the
# incremental route, so the slews cannot be read again here: one pass is
# made, on sign-off's extraction of the routed layout.
set clock_split 0
if {[eco_env ECO_CLOCK_SLEW] ne ""} {
  set f [open [file join [file dirname [info script]] clock_slew.tcl]]
  set text [read $f]
  close $f
  set cut [string first "\nset_propagated_clock \[all_clocks\]\nset total" $text]
  if {$cut < 0} {
    error "eco: flow/clock_slew.tcl has no main body where expected"
  }
  namespace eval :: [string range $text 0 $cut]
  set bar $::env(ECO_CLOCK_SLEW)
  set near [expr {100 * $dbu}]
  set margin [expr {5 * $dbu}]
  set unresolved 0
  set over [dict create]
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok x0 y0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [eco_sta_pin $iterm]
      if {$pin eq ""} {
        incr unresolved
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $bar} continue
      lassign [$iterm getAvgXY] ok x y
      puts [format "eco: clock pin %s at %.3f ns (net %s)" [get_full_name $pin] $slew [$net getName]]
      dict lappend over [$net getName] [list [expr {-abs($x - $x0) - abs($y - $y0)}] $iterm $x $y $pin]
    }
  }
  if {$unresolved} {
    error "eco: $unresolved clock pins without a timer pin"
  }
  puts [format "eco: %d clock nets with pins over %.3f ns, worst %.3f ns" [dict size $over] $bar $worst]
  # Where a repeater goes on the route from (x0, y0) to (x1, y1): the
  # split point, else halfway, else the corner nearest halfway, off the
  # macros, else (x1, y1)
  proc eco_clock_point {x0 y0 x1 y1 near margin} {
    set route [::clock_slew::path $x0 $y0 $x1 $y1]
    set total [::clock_slew::length $route]
    set point [::clock_slew::split_point $route $near]
    if {[llength $point]} {
      return $point
    }
    set candidates {}
    set done 0.0
    for {set i 2} {$i < [llength $route]} {incr i 2} {
      lassign [lrange $route [expr {$i - 2}] [expr {$i + 1}]] xa ya xb yb
      set seg [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$done + $seg >= $total / 2.0} {
        set t [expr {$seg > 0 ? ($total / 2.0 - $done) / $seg : 0.0}]
        lappend candidates [list 0 [expr {round($xa + $t * ($xb - $xa))}] [expr {round($ya + $t * ($yb - $ya))}]]
        break
      }
      set done [expr {$done + $seg}]
    }
    set done 0.0
    for {set i 2} {$i < [llength $route] - 2} {incr i 2} {
      lassign [lrange $route [expr {$i - 2}] [expr {$i + 1}]] xa ya xb yb
      set done [expr {$done + abs($xb - $xa) + abs($yb - $ya)}]
      lappend candidates [list [expr {abs($done - $total / 2.0)}] $xb $yb]
    }
    foreach c [lsort -real -index 0 $candidates] {
      lassign $c d x y
      if {![::clock_slew::on_macro $x $y $margin]} {
        return [list $x $y]
      }
    }
    return [list $x1 $y1]
  }
  # A repeater of MASTER on NET for LOADS (timer pins) at (x, y) dbu; its
  # input pin
  proc eco_clock_repeater {net master loads x y} {
    global dbu clock_split
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $master -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clk_buf_$clock_split -net_name eco_clk_net_$clock_split
    $net setDoNotTouch 1
    set new [eco_load_net [lindex $loads 0]]
    $new setSigType CLOCK
    $new setDoNotTouch 1
    incr clock_split
    return [get_pins [eco_driver_name $new]/A]
  }
  # A repeater whose route from the driver is still longer than the tree
  # stage's CLOCK_SPLIT_UM (400 um) gets a second one on the way, as the
  # tree stage's next round would give it
  set split_dbu [expr {400 * $dbu}]
  dict for {name items} $over {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    lassign [$driver getAvgXY] ok x0 y0
    foreach group [::clock_slew::group_by_place [lsort -real -index 0 $items] [expr {150 * $dbu}]] {
      lassign $group cx cy members
      set loads [lmap member $members {lindex $member 4}]
      lassign [eco_clock_point $x0 $y0 $cx $cy $near $margin] x y
      set input [eco_clock_repeater $net $master $loads $x $y]
      set length [::clock_slew::length [::clock_slew::path $x0 $y0 $x $y]]
      puts [format "eco: %s %s at (%.1f, %.1f) um, %.0f um along the route from the driver, for %d pins of %s" \
              [get_full_name [$input instance]] $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
              [expr {double($length) / $dbu}] [llength $loads] $name]
      if {$length > $split_dbu} {
        lassign [eco_clock_point $x0 $y0 $x $y $near $margin] x2 y2
        set second [eco_clock_repeater $net $master [list $input] $x2 $y2]
        puts [format "eco: %s %s at (%.1f, %.1f) um, ahead of it" [get_full_name [$second instance]] $master \
                [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
      }
    }
  }
  puts "eco: $clock_split clock repeaters"
}

# The SRAM branch's offset (ECO_SRAM_OFFSET_MAX, ns; unset: no step)
# The SRAMs' mean clock arrival must stay 0.4 to 0.7 ns ahead of the
# registers' mean at slow in mode func (constraints document, section
# "SRAM clock offset"). Run 19's sign-off found 0.707 ns. While the offset
# read here is over ECO_SRAM_OFFSET_MAX, an sg13g2_buf_2 goes in at the
# input of the branch's trunk, the last cell that feeds all twenty SRAM
# clock pins, up to three times.
# With three corners loaded, a pin's late arrival is the slow corner's and
# its early one the fast corner's, so the offset is taken from the late
# arrivals alone and divided by the late derate of the mode SDC (1.05 on
# cells and nets): the clock report's midway arrival at slow, late and
# early (0.95) averaged, is the underated one.
proc eco_clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late > 1e6} {
    return ""
  }
  return [expr {$late / 1.05}]
}
proc eco_sram_offset {} {
  set regs 0.0
  set nregs 0
  set srams 0.0
  set nsrams 0
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set t [eco_clock_arrival $pin]
    if {$t eq ""} continue
    if {[string match "RM_IHPSG13_*" [get_property [$pin instance] ref_name]]} {
      set srams [expr {$srams + $t}]
      incr nsrams
    } else {
      set regs [expr {$regs + $t}]
      incr nregs
    }
  }
  if {$nsrams != 20 || !$nregs} {
    error "eco: $nsrams SRAM and $nregs register clock pins with an arrival"
  }
  return [expr {$regs / $nregs - $srams / $nsrams}]
}
set sram_pushed 0
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
    }
  }
}

# The SRAM branch's spread (ECO_SRAM_SPREAD_MAX, ns; unset: no step)
# The SRAM clock pins must arrive within 0.1 ns of each other at slow in
# mode func (constraints document, "SRAM clock branch"). The tree stage
# balances the branch's leaves on the estimates, and in run 23 the routed
# base's leaves came apart: the l0 and l2 accumulators arrived 0.125 ns
# before the rest (spread 0.144 ns). While the spread is over
# ECO_SRAM_SPREAD_MAX, an sg13g2_buf_2 goes in at the input of the driver
# of the earliest SRAM clock pin, which delays that leaf's SRAMs alone, up
# to three times. This comes before the offset step, which moves every
# SRAM pin together.
proc eco_sram_arrivals {pins} {
  set arrivals {}
  foreach iterm $pins {
    set pin [eco_sta_pin $iterm]
    if {$pin eq ""} {
      error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set t [eco_clock_arrival $pin]
    if {$t eq ""} {
      error "eco: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $iterm $t]
  }
  return [lsort -real -index 1 $arrivals]
}
if {[eco_env ECO_SRAM_SPREAD_MAX] ne ""} {
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [eco_sram_arrivals $sram_clock_pins]
    set early [lindex $arrivals 0]
    set spread [expr {[lindex $arrivals end 1] - [lindex $early 1]}]
    puts [format "eco: SRAM clock spread %.3f ns at slow" $spread]
    if {$spread <= $::env(ECO_SRAM_SPREAD_MAX)} break
    set leaf [[[lindex $early 0] getNet] getFirstOutput]
    if {$leaf eq "NULL" || [[$leaf getInst] findITerm A] eq "NULL"} {
      error "eco: no buffer drives [[[lindex $early 0] getInst] getName]'s clock"
    }
    set driver [$leaf getInst]
    set in [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    set pin [eco_sta_pin [$driver findITerm A]]
    $in setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clk_eco_buf_$sram_pushed -net_name sram_clk_eco_net_$sram_pushed
    $in setDoNotTouch 1
    set new [eco_load_net $pin]
    $new setSigType CLOCK
    $new setDoNotTouch 1
    puts "eco: [eco_driver_name $new] sg13g2_buf_2 ahead of [$driver getName], the leaf of [[[lindex $early 0] getInst] getName]"
    incr sram_pushed
  }
}

if {[eco_env ECO_SRAM_OFFSET_MAX] ne ""} {
  # The trunk: walking up from an SRAM clock pin, the last driver whose net
  # reaches every SRAM clock pin
  proc eco_reaches {net targets depth} {
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[lsearch -exact $targets $iterm] >= 0} {
        incr found
      } elseif {$depth < 12 && [regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            incr found [eco_reaches [$out getNet] $targets [expr {$depth + 1}]]
          }
        }
      }
    }
    return $found
  }
  for {set round 0} {$round < 3} {incr round} {
    set offset [eco_sram_offset]
    puts [format "eco: SRAM clock offset %.3f ns at slow" $offset]
    if {$offset <= $::env(ECO_SRAM_OFFSET_MAX)} break
    set net [[lindex $sram_clock_pins 0] getNet]
    set trunk ""
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      if {[eco_reaches $net $sram_clock_pins 0] < [llength $sram_clock_pins]} {
        set net [[[$driver getInst] findITerm A] getNet]
        continue
      }
      set trunk [$driver getInst]
      break
    }
    if {$trunk eq "" || [$trunk findITerm A] eq "NULL"} {
      error "eco: no trunk found on the SRAM clock branch"
    }
    set in [[$trunk findITerm A] getNet]
    lassign [$trunk getLocation] x y
    set pin [eco_sta_pin [$trunk findITerm A]]
    $in setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clk_eco_buf_$sram_pushed -net_name sram_clk_eco_net_$sram_pushed
    $in setDoNotTouch 1
    set new [eco_load_net $pin]
    $new setSigType CLOCK
    $new setDoNotTouch 1
    puts "eco: [eco_driver_name $new] sg13g2_buf_2 ahead of [$trunk getName]"
    incr sram_pushed
  }
}

# Port registers arriving late (ECO_PORT_SKEW_MAX, ns; unset: no step)
# Sign-off holds every register on a port path within 0.5 ns of the
# registers' mean clock arrival at every corner. In trial 26a (run 25's
# blanking revision, its ECO finished) the reset synchroniser's two flops
# u_core_reset/stage1 and stage2 arrived 0.597 ns after the mean at slow:
# the group of registers that flow/clock_regions.tcl gives them is only
# those two, under its own buffer and two levels of tree, and the tree
# builder balanced that buffer's input like a register's, with three of its
# delay buffers (delaybuf_*) ahead of it. A port register in mode func
# (a timed path from a data input to it, or from it to an output; found by
# the timer, so case analysis counts) that arrives more than
# ECO_PORT_SKEW_MAX after the mean at slow loses such delay buffers on its
# clock path, nearest first, while the estimate is still over: only a
# buffer of the tree builder's that drives one load, and only where every
# register below it arrives over the bound as well, so that no register
# that is within it moves. The estimate takes off each removed stage's
# delay (cell and net, read before the edit); the nets then have no wire
# until the incremental route. Early port registers are reported and left.
set port_removed 0
set port_moved 0
if {[eco_env ECO_PORT_SKEW_MAX] ne ""} {
  set bar $::env(ECO_PORT_SKEW_MAX)
  set regs 0.0
  set nregs 0
  set arrival [dict create]
  set sta_inst [dict create]
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[string match "RM_IHPSG13_*" [get_property $inst ref_name]]} continue
    set t [eco_clock_arrival $pin]
    if {$t eq ""} continue
    set regs [expr {$regs + $t}]
    incr nregs
    set dbname [[sta::sta_to_db_inst $inst] getName]
    dict set arrival $dbname $t
    dict set sta_inst $dbname $inst
  }
  if {!$nregs} {
    error "eco: no register clock pin with an arrival"
  }
  set mean [expr {$regs / $nregs}]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set late {}
  set checked 0
  dict for {name t} $arrival {
    if {abs($t - $mean) <= $bar} continue
    incr checked
    set inst [dict get $sta_inst $name]
    if {![llength [find_timing_paths -from $inputs -to $inst -path_delay max]] &&
        ![llength [find_timing_paths -from $inst -to $outputs -path_delay max]]} continue
    if {$t < $mean} {
      puts [format "eco: port register %s %.3f ns before the mean, left" $name [expr {$mean - $t}]]
      continue
    }
    lappend late $name
  }
  puts [format "eco: register mean %.3f ns at slow; %d registers over %.3f ns from it, %d of them late port registers" \
          $mean $checked $bar [llength $late]]
  # Registers below an instance's output in the clock tree
  proc eco_clock_registers {inst} {
    set found {}
    set front [list $inst]
    for {set depth 0} {$depth < 20 && [llength $front]} {incr depth} {
      set next {}
      foreach cell $front {
        foreach out [$cell getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set loader [$load getInst]
            if {[[$load getMTerm] getName] eq "CLK" || [$loader isBlock]} {
              lappend found [$loader getName]
            } else {
              lappend next $loader
            }
          }
        }
      }
      set front $next
    }
    return $found
  }
  foreach name $late {
    set t [dict get $arrival $name]
    if {$t - $mean <= $bar} continue
    # The clock path from the register up, read before this register's
    # edits: each cell, its input, its output net, the stage delay to the
    # pin below it and the registers below it
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    set iterm [$inst findITerm CLK]
    set chain {}
    for {set depth 0} {$depth < 30} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set input [$cell findITerm A]
      if {$input eq "NULL"} break
      set loads 0
      foreach i [$net getITerms] {
        if {[$i isInputSignal]} { incr loads }
      }
      set below_pin [eco_sta_pin $iterm]
      set cell_pin [eco_sta_pin $input]
      if {$below_pin eq "" || $cell_pin eq ""} {
        error "eco: no timer pin on the clock path of $name"
      }
      set stage [expr {([get_property $below_pin arrival_max_rise] - [get_property $cell_pin arrival_max_rise]) / 1.05}]
      lappend chain [list $cell $input $driver $net $loads $stage]
      set iterm $input
    }
    foreach link $chain {
      if {$t - $mean <= $bar} break
      lassign $link cell input driver net loads stage
      if {![string match "delaybuf_*" [$cell getName]] || ![regexp {^sg13g2_buf_[0-9]+$} [[$cell getMaster] getName]] ||
          $loads != 1} continue
      set below [eco_clock_registers $cell]
      set within {}
      foreach r $below {
        if {![dict exists $arrival $r] || [dict get $arrival $r] - $mean <= $bar} { lappend within $r }
      }
      if {[llength $within]} {
        puts "eco: [$cell getName] kept: [llength $within] of [llength $below] clock pins below it are not over the bound"
        continue
      }
      set up [$input getNet]
      $up setDoNotTouch 0
      $net setDoNotTouch 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        $load disconnect
        $load connect $up
      }
      $input disconnect
      $driver disconnect
      set cname [$cell getName]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $up setDoNotTouch 1
      incr port_removed
      set t_old $t
      set t [expr {$t - $stage}]
      foreach r $below {
        dict set arrival $r [expr {[dict get $arrival $r] - $stage}]
      }
      puts [format "eco: %s removed ahead of %s (%d registers): %.3f to %.3f ns after the mean (estimate)" \
              $cname $name [llength $below] [expr {$t_old - $mean}] [expr {$t - $mean}]]
    }
    # Still over with no such delay buffer: the register's clock pin goes up
    # one level, from its leaf buffer's output to that buffer's input net,
    # which lies below the same clock gate. In run 29's blanking revision
    # acc_q[0] (the last register of a scan chain, so a port register in
    # func) arrived 0.575 ns after the mean at slow: its gated branch has
    # two of the revision's clock repeaters ahead of the gate and two tree
    # levels below it, and no delay buffer to remove. Only a leaf buffer of
    # the tree that drives other loads as well, whose input net has a
    # buffer or gate as its driver, and only where the estimate (the leaf's
    # stage delay off) does not put the register before the mean by more
    # than the bound.
    if {$t - $mean > $bar && [llength $chain]} {
      lassign [lindex $chain 0] cell input driver net loads stage
      set clk [$inst findITerm CLK]
      set up [$input getNet]
      if {[$clk getNet] eq $net && [regexp {^sg13g2_buf_[0-9]+$} [[$cell getMaster] getName]] &&
          $loads > 1 && $up ne "NULL" && [$up getFirstOutput] ne "NULL" &&
          $mean - ($t - $stage) <= $bar} {
        $up setDoNotTouch 0
        $net setDoNotTouch 0
        $clk disconnect
        $clk connect $up
        $up setDoNotTouch 1
        $net setDoNotTouch 1
        incr port_moved
        set t_old $t
        set t [expr {$t - $stage}]
        dict set arrival $name $t
        puts [format "eco: %s/CLK moved from %s to %s, ahead of %s: %.3f to %.3f ns after the mean (estimate)" \
                $name [$net getName] [$up getName] [$cell getName] [expr {$t_old - $mean}] [expr {$t - $mean}]]
      }
    }
    if {$t - $mean > $bar} {
      puts [format "eco: port register %s still %.3f ns after the mean (estimate)" $name [expr {$t - $mean}]]
    }
  }
  puts "eco: $port_removed delay buffers removed for port registers"
  puts "eco: $port_moved port register clock pins moved up one level"
}

# The mending of the pins over their limits, as one procedure: it runs on
# the routed parasitics before the other repairs, and again on the global
# routes of the changed nets after them (below). TAG goes into the new
# buffers' names. Returns the number of cells changed or added.
proc eco_mend_pins {tag} {
  global block dbu sram_pins
  set upsized 0
  set largest {}
  global sram_over_routed
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    set names [eco_violating_pins]
    if {$round == 0 && $tag eq ""} {
      set names [lsort -unique [concat $names $sram_over_routed]]
    }
    foreach name $names {
      lassign [eco_upsize_drivers $name] count at_largest
      incr changed $count
      if {$at_largest} {
        lappend largest $name
      }
    }
    incr upsized $changed
    if {!$changed} break
  }
  puts "eco: $upsized drivers upsized for slew or capacitance"

  # Pins still over their limit whose driver has no larger size
  # An o21ai_1 drove an SRAM address pin at 0.622 ns in run 13d's sign-off,
  # and o21ai has no larger drive, so the pin gets its own buffer beside it
  # and the gate then drives only the buffer's input. An SRAM output pin
  # over its capacitance bar (the macro has one drive) gets a buffer beside
  # it that takes every load of its net.
  set buffered 0
  set over [eco_violating_pins]
  if {$tag eq ""} {
    set over [lsort -unique [concat $over $sram_over_routed]]
  }
  foreach name [lsort -unique $largest] {
    if {$name ni $over} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_buf_${tag}$buffered -net_name eco_slew_net_${tag}$buffered
    puts "eco: buffer beside $name"
    incr buffered
  }
  puts "eco: $buffered pins buffered for slew"
  set cap_buffered 0
  foreach item $sram_pins {
    lassign $item name iterm
    if {$name ni $over || ![$iterm isOutputSignal]} continue
    set pin [get_pins $name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    if {[llength $loads] == 0} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_cap_buf_${tag}$cap_buffered -net_name eco_cap_net_${tag}$cap_buffered
    puts [format "eco: buffer beside %s for its %d loads" $name [llength $loads]]
    incr cap_buffered
  }
  puts "eco: $cap_buffered SRAM outputs buffered for capacitance"
  return [expr {$upsized + $buffered + $cap_buffered}]
}
eco_mend_pins ""

# Recovery at asynchronous resets
# repair_timing repairs setup at data pins and left the recovery check
# alone: run 15b's sign-off still found rst_n to u_regs/u_core_flag at
# -0.307 ns, with the SDC read after the parasitics, behind two
# sg13g2_buf_1 cells (118 fF and 0.75 ns of slew at the second). Every
# buffer between a reset pin with less than 0.1 ns of recovery slack and
# the pin's source goes up to sg13g2_buf_8. This comes before the hold
# repairs, which then see the faster reset paths' removal checks.
set reset_upsized 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} continue
  set pin [get_pins -quiet "[$inst getName]/RESET_B"]
  if {[llength $pin] != 1} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= 0.1} continue
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} break
    if {$size < 8} {
      replace_cell [$cell getName] sg13g2_buf_8
      puts [format "eco: %s %s to sg13g2_buf_8 for %s/RESET_B at %.3f ns" [$cell getName] $master [$inst getName] $slack]
      incr reset_upsized
    }
    set net [[$cell findITerm A] getNet]
  }
}
puts "eco: $reset_upsized buffers upsized on reset paths"

# Hold in shift first, then setup and hold in func at both corners
# Shift's hold repair reads only the shift SDC, so in run 14 it put a
# 0.64 ns delay cell on rst_n for a removal margin at u_core_reset, and
# func recovery from rst_n then missed by 0.020 ns at sign-off. With func's
# setup repair after it, a hold buffer that costs func setup is seen and
# mended, and func's hold repair keeps func's setup slack.
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.03 -verbose
eco_read_func_sdc

# Weak drivers of long nets on near-critical paths (ECO_WEAK_SLACK, ns;
# unset: no step)
# Run 19's sign-off missed setup by 0.153 ns at g_lane[0].u_power, where
# the squarer's last sg13g2_xnor2_1 drove 72 fF of wire at 0.94 ns of slew
# (0.80 ns of delay). It already did so before the ECO, whose repair
# mended the path elsewhere and read +0.04 ns after it, and the routing of
# the ECO's own changes then cost the rest. On every path to an endpoint
# under ECO_WEAK_SLACK at setup, a driver of over 0.03 pF at over 0.5 ns of
# slew goes up one drive strength where the library has one, and otherwise
# gets a buffer beside it that takes all its loads. This comes before the
# setup repair, which then starts from the faster paths.
set weak_fixed 0
if {[eco_env ECO_WEAK_SLACK] ne ""} {
  set drivers [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                 -slack_max $::env(ECO_WEAK_SLACK)] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      if {[dict exists $drivers $name]} continue
      set inst [$pin instance]
      if {[[sta::sta_to_db_inst $inst] isBlock]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= 0.5} continue
      set cap [net_cap $pin]
      if {$cap <= 0.03} continue
      dict set drivers $name [list $pin $slew $cap]
    }
  }
  dict for {name item} $drivers {
    lassign $item pin slew cap
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set done 0
    if {[regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base size]} {
      foreach bigger {2 4 8 16} {
        if {$bigger <= $size} continue
        set cell [get_lib_cells -quiet */${base}_$bigger]
        # The Liberty's dont_use attribute does not carry set_dont_use, so
        # the flow's list is read here: it keeps the scan flops at one
        # master (run 20's first ECO took a register to sg13g2_sdfrbpq_2)
        if {[llength $cell] == 0 || "${base}_$bigger" in $::env(DONT_USE_CELLS)} continue
        replace_cell [get_full_name $inst] [get_name [lindex $cell 0]]
        puts [format "eco: %s %s to %s_%d, %.3f ns into %.4f pF" [get_full_name $inst] $master $base $bigger $slew $cap]
        set done 1
        break
      }
    }
    if {!$done} {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
      if {[llength $loads] == 0} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      if {!$ok} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_weak_buf_$weak_fixed -net_name eco_weak_net_$weak_fixed
      puts [format "eco: buffer beside %s (%s), %.3f ns into %.4f pF" $name $master $slew $cap]
    }
    incr weak_fixed
  }
  puts "eco: $weak_fixed weak drivers mended"
}

repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Reset pins behind a hold repair's delay cell (ECO_RESET_SPLIT=1; unset:
# no step)
# In run 19 the shift hold repair put a 0.80 ns sg13g2_dlygate4sd3_1 on
# rst_n for the removal check at u_core_reset, ahead of the buffer that
# also feeds u_regs/u_core_flag, whose rst_n bound (7.5 ns, func SDC)
# then missed by 0.572 ns at sign-off. Its hold from rst_n is a false path
# (both SDCs), so it needs none of that delay. A reset pin with negative
# setup-side slack whose driver chain passes a delay cell is taken off
# that chain and driven from the delay cell's input through an
# sg13g2_buf_8 placed beside the delay cell. The hold repairs then run
# again, in case a moved pin needs hold after all.
set reset_split 0
if {[eco_env ECO_RESET_SPLIT] eq "1"} {
  set moves [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} continue
    set pin [eco_sta_pin $iterm]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 0.0} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match "sg13g2_dlygate*" $master]} {
        dict lappend moves [$cell getName] [list $iterm $pin $slack]
        break
      }
      if {![regexp {^sg13g2_buf_[0-9]+$} $master]} break
      set net [[$cell findITerm A] getNet]
    }
  }
  dict for {delay items} $moves {
    set cell [$block findInst $delay]
    set source [[$cell findITerm A] getNet]
    set source_net [get_nets -quiet [$source getName]]
    if {[llength $source_net] != 1} {
      set source_net [get_nets -quiet [string map {\\ {}} [$source getName]]]
    }
    if {[llength $source_net] != 1} {
      error "eco: no timer net for [$source getName]"
    }
    set loads {}
    foreach item $items {
      lassign $item iterm pin slack
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $source_net $pin
      lappend loads $pin
      puts [format "eco: %s at %.3f ns moved ahead of %s" [get_full_name $pin] $slack $delay]
    }
    lassign [$cell getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_reset_buf_$reset_split -net_name eco_reset_net_$reset_split
    foreach pin $loads {
      puts [format "eco: %s now %.3f ns" [get_full_name $pin] [get_property $pin slack_max]]
    }
    incr reset_split
  }
  puts "eco: $reset_split reset branches split"
  if {$reset_split} {
    read_sdc $::env(ECO_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin 0.03 -verbose
    eco_read_func_sdc
    repair_timing -hold -hold_margin 0.05 -verbose
  }
}

# Antenna diodes for the SRAM pins and the SRAM-driven cell inputs that
# the repairs left without one (flow/sram_diodes.tcl): a repair buffer in
# front of an SRAM input, or a hold buffer behind an SRAM output, puts a
# pin on a new net
sram_diodes eco
eco_legalise $masters
eco_destroy_changed $before

# Nets that sign-off's extraction of the routed layout left open
# (scripts/open_nets.py). In run 29 the base's net18019 was routed to all
# its pins, but its extracted network left place18027/A apart, so the ECO's
# input parasitics and sign-off failed on it. Each such net loses its wire
# and one of its pins is taken off and put back, so that the incremental
# global route routes it anew and detailed routing after it.
set rerouted 0
foreach name [eco_env ECO_REROUTE_NETS] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco: FAIL no net $name to route again"
    exit 1
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    puts "eco: FAIL $name is a [$net getSigType] net, which the ECO does not route"
    exit 1
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    puts "eco: FAIL $name has no instance pin"
    exit 1
  }
  set iterm [lindex $iterms 0]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $iterm disconnect
  $iterm connect $net
  puts "eco: $name routed again ([[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off and put back)"
  incr rerouted
}
puts "eco: $rerouted open nets routed again"
global_route -end_incremental

puts "eco: after repair, changed nets by global route"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The pins over their limits again, on the global routes of the changed nets
# Nets that the repairs make have no wire until the incremental global
# route, so the steps above time them without one. In run 29's blanking
# revision the first repair_design put an sg13g2_buf_1 (fanout18057) on
# both transpose SRAMs' A_ADDR[4], 740 um apart; the mending above read it
# under the bar, the global route of the new net then gave 1.56 ns, and
# sign-off found 1.686 ns against 0.5952 ns. The mending runs once more
# on these routes. If it changes a cell, the new and resized cells are
# legalised with every other cell locked, the wires of the nets that they
# touch go, and the incremental global route runs again.
set masters_routed [dict create]
foreach inst [$block getInsts] {
  dict set masters_routed [$inst getName] [[$inst getMaster] getName]
}
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed [$net getName] [net_signature $net]
}
global_route -start_incremental
# Setup and hold again on these routes (ECO_ROUTED_SETUP_MARGIN, ns;
# unset: no step). The repairs above time the nets that they make without
# a wire: in run 31's blanking revision the setup repair read +0.07 ns on
# these routes, and sign-off found -0.086 ns at
# g_lane[1].u_lane/write_data[13]$_DFF_PN0_, through the weak driver
# step's two new buffers (87 and 82 fF once routed) and a fanout chain of
# sg13g2_buf_1 and _2 into 84 and 152 fF.
set retimed 0
if {[eco_env ECO_ROUTED_SETUP_MARGIN] ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_routed $name] || [dict get $masters_routed $name] ne [[$inst getMaster] getName]} {
      incr retimed
    }
  }
  puts "eco: $retimed cells changed or added by the repairs on the global routes"
}
set mended [eco_mend_pins "r"]
incr mended $retimed
puts "eco: $mended cells changed or added on the global routes"
incr mended [sram_diodes ecor]
if {$mended} {
  eco_legalise $masters_routed
  eco_destroy_changed $routed
}
global_route -end_incremental
puts "eco: after the second mending, by global route"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[llength [eco_violating_pins]]} {
  puts "eco: pins still over after the second mending: [eco_violating_pins]"
}
# The SRAM pins nearest their limits, as this session reads them, for
# comparison with sign-off's extraction of the routed result
proc eco_sram_worst {count} {
  set slews {}
  set caps {}
  foreach reading [eco_sram_readings] {
    lassign $reading name kind value
    if {$kind eq "slew"} {
      lappend slews [list $name $value]
    } else {
      lappend caps [list $name $value]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $slews] 0 [expr {$count - 1}]] {
    puts [format "eco: SRAM input %s slew %.3f ns" {*}$item]
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $caps] 0 [expr {$count - 1}]] {
    puts [format "eco: SRAM output %s net %.1f fF" [lindex $item 0] [expr {[lindex $item 1] * 1000.0}]]
  }
}
eco_sram_worst 8
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  puts "eco: trial, stopped before detailed routing"
  exit 0
}

eco_route_and_write
