# One electrical round of the ECO, on sign-off's extraction of the ECO's
# own routed layout
#
# The ECO (flow/eco.tcl) last reads slew and capacitance on the global
# routes of the nets that it changed; its detailed routing and antenna
# repair come after that, and its readings of changed nets are estimates.
# In run 31c sign-off found fanout18027/X, a fanout buffer that the ECO's
# repair_design had added, at 303 fF against 300 fF, and in run 31a an
# SRAM output at 68.28 fF against 64 fF that the ECO had read at 50.6 fF.
# So the Makefile extracts the ECO's layout by sign-off's parasitics run
# and starts this script on it, up to ECO_ELECTRICAL_ROUNDS times:
#   * every signal pin within ECO_ELECTRICAL_MARGIN percent of its slew or
#     capacitance limit, or over its fanout limit (antenna diodes aside),
#     at any corner in mode shift or func, is listed with its reading;
#   * with none, the status file says "clean" and nothing is written;
#   * otherwise, unless ECO_ELECTRICAL_MEND is 0, each listed pin's driver
#     goes up one drive strength or the pin gets a buffer (below), the
#     SRAM diodes follow the new nets, the changed cells are legalised
#     with the rest locked, the changed nets are routed again, and the
#     database goes to ECO_OUT; the status file says "mended N" (cells
#     changed or added).
# A line of the limit reports that does not parse, or a missing report
# section, stops the script with an error, so the round never passes
# unread.
#
#   ECO_IN, ECO_OUT, ECO_SPEF_*, ECO_FUNC_SDC, ECO_SHIFT_SDC and the libraries
#                            as flow/eco.tcl
#   ECO_ELECTRICAL_STATUS    file that the outcome is written to
#   ECO_ELECTRICAL_MARGIN    percent under the slew and capacitance limits (default 5)
#   ECO_ELECTRICAL_ROUND     round number, for the new cells' names (default 1)
#   ECO_ELECTRICAL_MEND      0: list only

foreach name {ECO_ELECTRICAL_STATUS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_electrical: $name not set"
  }
}
file delete -force $::env(ECO_ELECTRICAL_STATUS)
set margin [expr {[info exists ::env(ECO_ELECTRICAL_MARGIN)] ? $::env(ECO_ELECTRICAL_MARGIN) : 5}]
set round [expr {[info exists ::env(ECO_ELECTRICAL_ROUND)] ? $::env(ECO_ELECTRICAL_ROUND) : 1}]
set mend [expr {![info exists ::env(ECO_ELECTRICAL_MEND)] || $::env(ECO_ELECTRICAL_MEND) ne "0"}]

source [file join [file dirname [info script]] eco_common.tcl]

# A fanout as sign-off counts it: the loads of the pin's net, antenna
# diodes aside. In trial 33a the timer gave wire20283/X a fanout of 16,
# eight of them sg13g2_antennanp.
proc electrical_fanout {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] != 1 || [llength $net] != 1} {
    error "eco_electrical: no net for the fanout at $name"
  }
  set loads 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} continue
    incr loads
  }
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  return $loads
}

# Pins near or over their limits as {pin check value limit}, from the
# limit reports of every pin (capacitance in pF, slew in ns)
proc electrical_pins {margin} {
  set count 1000000
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -max_count $count -digits 5
  set text [sta::redirect_string_end]
  set section ""
  set seen {}
  set near {}
  set read 0
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      set section $check
      lappend seen $check
      continue
    }
    if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} continue
    if {$section eq "" || ![regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)(?:\s+[-0-9.eE+]+)?\s+\((VIOLATED|MET)\)$} $line -> pin limit value]} {
      error "eco_electrical: unread line in the limit reports: $line"
    }
    incr read
    if {$section eq "fanout"} {
      if {$value > $limit} {
        set value [electrical_fanout $pin]
      }
      set over [expr {$value > $limit}]
    } else {
      set over [expr {$value > $limit * (100.0 - $margin) / 100.0}]
    }
    if {$over} {
      lappend near [list $pin $section $value $limit]
    }
  }
  foreach check {slew capacitance fanout} {
    if {$check ni $seen} {
      error "eco_electrical: no max $check section in the limit reports"
    }
  }
  if {$read >= $count} {
    error "eco_electrical: the limit reports may be cut short at $count pins"
  }
  puts "eco_electrical: $read pin limits read"
  return $near
}

proc electrical_list {mode margin} {
  set near [electrical_pins $margin]
  foreach item $near {
    lassign $item pin check value limit
    puts [format "eco_electrical: %s %s %s %.5g against %.5g (%.1f%%)" $mode $pin $check $value $limit [expr {100.0 * $value / $limit}]]
  }
  puts "eco_electrical: $mode: [llength $near] pins within $margin% of a slew or capacitance limit or over a fanout limit"
  return $near
}

puts "eco_electrical: round $round on $::env(ECO_IN)"
# Mode shift holds scan_en and test_mode at 1, func at 0; only the case
# analysis differs for these checks. The func SDC is read last, for the
# repair.
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set near [electrical_list shift $margin]
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
set near [concat $near [electrical_list func $margin]]
set pins [lsort -unique [lmap item $near {lindex $item 0}]]

proc write_status {text} {
  set f [open $::env(ECO_ELECTRICAL_STATUS) w]
  puts $f $text
  close $f
  puts "eco_electrical: $text"
}

if {[llength $pins] == 0} {
  write_status "clean"
  exit 0
}
if {!$mend} {
  write_status "listed [llength $pins]"
  exit 0
}

# The mending
# repair_design alone left fanout18027/X and _0778_/Y as they were in
# trial 33b (303.0 and 296.2 fF against 300 fF): it reads a net's load
# from its own estimate of the wire, which is under the extraction. So
# the driver of each listed pin's net goes up one drive strength
# (eco_upsize_drivers, once a net). A listed input whose driver has no
# larger size gets a buffer beside it; a listed output that cannot be
# upsized (an SRAM's, or a cell at its largest size) gets a buffer beside
# it that takes every load of its net. The edited nets are estimated on
# their new global routes, as in the ECO. repair_design runs only for a
# fanout over its limit with the antenna diodes aside: in trial 33b it
# buffered six nets whose fanout was over only with their diodes counted,
# and in trial 33a it stopped with RSZ-0074 on a net whose global routes
# reach 7 of its 8 pins (the antenna repair after the ECO's last global
# route had added a diode to it).
set upsized 0
set fanout 0
set nets_done {}
set to_buffer {}
foreach item $near {
  lassign $item name check
  if {$check eq "fanout"} {
    set fanout 1
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "eco_electrical: $name is no cell pin, left for sign-off"
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "eco_electrical: $name is on a clock net, left for sign-off"
    continue
  }
  set net [get_full_name $net]
  if {$net in $nets_done} continue
  lappend nets_done $net
  lassign [eco_upsize_drivers $name] count at_largest
  incr upsized $count
  if {$count == 0} {
    lappend to_buffer $name
  }
}
puts "eco_electrical: $upsized drivers upsized"
# A buffer of MASTER named NAME at X, Y (database units) that takes the
# odb pins LOADS off their net; made in the database, since insert_buffer
# stopped with EST-0104 in this session (trial 33c), where no repair_design
# has set the resizer up
proc electrical_buffer {master name loads x y} {
  global block
  set cell [[ord::get_db] findMaster $master]
  set old [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block "${name}_net"]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco_electrical: cannot make $name"
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $old
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set buffered 0
foreach name $to_buffer {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "eco_electrical: no place for $name"
  }
  set buffer eco_e${round}_buf$buffered
  if {[$iterm isInputSignal]} {
    electrical_buffer sg13g2_buf_2 $buffer [list $iterm] $x $y
    puts "eco_electrical: $buffer beside $name"
  } else {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} continue
    electrical_buffer sg13g2_buf_4 $buffer $loads $x $y
    puts "eco_electrical: $buffer beside $name for its [llength $loads] loads"
  }
  incr buffered
}
puts "eco_electrical: $buffered pins buffered"
if {$fanout} {
  repair_design -slew_margin $margin -cap_margin $margin
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco_electrical: $changed cells changed or added"
if {$changed == 0} {
  # Nothing that the round can mend: it writes nothing, and sign-off
  # reads the pins as they are
  write_status "unmended [llength $pins]"
  exit 0
}
sram_diodes "e$round"
eco_legalise $masters
eco_destroy_changed $before
global_route -end_incremental
puts "eco_electrical: after the repair, changed nets by global route"
electrical_list func $margin
eco_route_and_write
write_status "mended $changed"
