# One hand-off SDC of the views in a plain OpenSTA session (sta), on the
# views' netlist, the corner's Liberty and the views' SPEF, against the port
# slacks of the mode's own SDC (scripts/views_sdc.tcl)

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_sdc_check: FAIL $name not set"
    exit 1
  }
  return $::env($name)
}

set dir [need VIEWS_DIR]
set mode [need VIEWS_MODE]
set corner [need VIEWS_CORNER]
set libs [need VIEWS_LIBS]
set reference [need VIEWS_SLACKS]
set sdc [file join $dir xeng_${mode}_$corner.sdc]
set netlist [file join $dir xeng.v]
set spef [file join $dir xeng_$corner.spef]
foreach file [concat $sdc $netlist $spef $reference $libs] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "views_sdc_check: FAIL $mode $corner cannot read $file"
    exit 1
  }
}

# Plain SDC only
# The chip's tools have neither the sign-off helper nor its procedures, and
# on this machine a source line would still find the helper, so the text
# itself is checked.
set channel [open $sdc r]
set text [read $channel]
close $channel
foreach {pattern what} {
  {(?n)^\s*source\s}                     "sources a file"
  {at_mean_arrival|mean_clock_arrival}   "calls the sign-off helper"
  {clock_tree_built|::clock_arrival}     "reads the sign-off helper's variables"
} {
  if {[regexp $pattern $text]} {
    puts "views_sdc_check: FAIL $mode $corner [file tail $sdc] $what"
    exit 1
  }
}

foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design xeng
read_spef $spef
if {[catch {read_sdc $sdc} message]} {
  puts "views_sdc_check: FAIL $mode $corner [file tail $sdc] does not read: $message"
  exit 1
}

# Port slacks against the mode's own SDC
source [file join [file dirname [file normalize [info script]]] port_slacks.tcl]
set expected {}
set channel [open $reference r]
foreach row [split [string trim [read $channel]] \n] {
  lassign $row port direction check slack
  dict set expected "$port $direction $check" $slack
}
close $channel

set problems {}
set largest 0.0
set worst {}
foreach row [port_slacks] {
  lassign $row port direction check slack
  set key "$port $direction $check"
  if {![dict exists $expected $key]} {
    lappend problems "$key not in the reference"
    continue
  }
  set want [dict get $expected $key]
  dict unset expected $key
  if {$slack eq "none" || $want eq "none"} {
    if {$slack ne $want} { lappend problems "$key reads $slack, the reference $want" }
    continue
  }
  set largest [expr {max($largest, abs($slack - $want))}]
  foreach {name value} [list handoff $slack helper $want] {
    set group "$direction $check $name"
    if {![dict exists $worst $group] || $value < [dict get $worst $group]} { dict set worst $group $value }
  }
}
dict for {key slack} $expected {
  lappend problems "$key only in the reference"
}

foreach direction {in out} {
  foreach check {setup hold} {
    if {![dict exists $worst "$direction $check helper"]} {
      lappend problems "no $direction $check path"
      continue
    }
    puts [format "views_sdc_check: %s %s %-3s %-5s helper %8.4f hand-off %8.4f ns" $mode $corner $direction $check \
            [dict get $worst "$direction $check helper"] [dict get $worst "$direction $check handoff"]]
  }
}
puts [format "views_sdc_check: %s %s largest difference at a port %.4f ns" $mode $corner $largest]
if {$largest > 0.001} {
  lappend problems [format "a port slack differs from the reference by %.4f ns, over 0.001 ns" $largest]
}

if {[llength $problems]} {
  puts "views_sdc_check: FAIL $mode $corner [llength $problems] problems, first: [lindex $problems 0]"
  exit 1
}
puts "views_sdc_check: pass $mode $corner"
