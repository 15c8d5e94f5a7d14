# Hand-off SDC of one mode at one corner, and the port slacks of the mode's
# own SDC as sign-off reads it

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_sdc: FAIL $name not set"
    exit 1
  }
  return $::env($name)
}

set mode [need VIEWS_MODE]
set corner [need VIEWS_CORNER]
set odb [need VIEWS_ODB]
set spef [need VIEWS_SPEF]
set sdc [need VIEWS_MODE_SDC]
set libs [need VIEWS_LIBS]
set handoff [need VIEWS_HANDOFF_SDC]
set slacks_file [need VIEWS_SLACKS]
foreach file [concat $odb $spef $sdc $libs] {
  if {![file readable $file]} {
    puts "views_sdc: FAIL cannot read $file"
    exit 1
  }
}
set here [file dirname [file normalize [info script]]]

# The session of sign-off's timing check
foreach lib $libs { read_liberty $lib }
read_db $odb
source [file join $here views_names.tcl]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc

# Budget references of this corner
# Each "set NAME [at_mean_arrival CLOCK]" of the mode's SDC is asked again
# here, with the whole SDC read, and its words are written out in full.
set channel [open $sdc r]
set lines [split [read $channel] \n]
close $channel
set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] == 4 && [lindex $words 2] eq "-reference_pin"} {
      set pin [get_full_name [lindex $words 3]]
      dict set references $name "-clock [lindex $words 1] -reference_pin \[get_pins {$pin}\]"
    } elseif {[llength $words] == 2} {
      dict set references $name "-clock [lindex $words 1]"
    } else {
      puts "views_sdc: FAIL at_mean_arrival $clock gave '$words'"
      exit 1
    }
    puts "views_sdc: $mode $corner $clock [dict get $references $name]"
  }
}

# Hand-off SDC
# The helper's source line becomes the propagated clocks that it sets on a
# built tree, and every budget names its reference pin.
set output {}
lappend output "# Mode $mode at $corner, for chip integration: constraints/xeng_$mode.sdc with"
lappend output "# its port budgets' reference resolved by scripts/write_views.sh"
lappend output ""
foreach line $lines {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend output "# The block's own clock tree"
    lappend output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} continue
  dict for {name words} $references {
    set line [string map [list "{*}\$$name" $words] $line]
  }
  lappend output $line
}
set text [join $output \n]
if {[regexp {(?n)^\s*source\s} $text]} {
  puts "views_sdc: FAIL the hand-off SDC still sources a file"
  exit 1
}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built "\{*\}\$"} {
  if {[string first $word $text] >= 0} {
    puts "views_sdc: FAIL the hand-off SDC still has '$word'"
    exit 1
  }
}
set channel [open $handoff w]
puts -nonewline $channel $text
close $channel

# Reference port slacks
source [file join $here port_slacks.tcl]
set channel [open $slacks_file w]
foreach row [port_slacks] { puts $channel $row }
close $channel
puts "views_sdc: pass"
