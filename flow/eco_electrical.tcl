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
#     at any corner in mode
#     shift or func, is listed with its reading;
#   * with none, the status file says "clean" and nothing is written;
#   * otherwise, unless ECO_ELECTRICAL_MEND is 0, repair_design mends them
#     at that margin (drivers upsized, buffers added), the SRAM diodes
#     follow the new nets, the changed cells are legalised with the rest
#     locked, the changed nets are routed again, and the database goes to
#     ECO_OUT; the status file says "mended N" (cells changed or added).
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

# The nets that the repair changes are estimated on placement. On global
# routes repair_design stopped in trial 33a with RSZ-0074 on a net whose
# routes reach 7 of its 8 pins: the antenna repair after the ECO's last
# global route had added a diode to it.
set ::eco_estimate -placement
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
  return [lmap item $near {lindex $item 0}]
}

puts "eco_electrical: round $round on $::env(ECO_IN)"
# Mode shift holds scan_en and test_mode at 1, func at 0; only the case
# analysis differs for these checks. The func SDC is read last, for the
# repair.
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set pins [electrical_list shift $margin]
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
set pins [lsort -unique [concat $pins [electrical_list func $margin]]]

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

repair_design -slew_margin $margin -cap_margin $margin
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco_electrical: $changed cells changed or added by repair_design"
if {$changed == 0} {
  # Nothing that repair_design can mend: the round writes nothing, and
  # sign-off reads the pins as they are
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
