# Liberty view and clock insertion of the xeng slice at one corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_timing: FAIL $name not set"
    exit 1
  }
  return $::env($name)
}

set corner [need VIEWS_CORNER]
set odb [need VIEWS_ODB]
set spef [need VIEWS_SPEF]
set sdc [need VIEWS_SDC]
set libs [need VIEWS_LIBS]
set liberty [need VIEWS_LIBERTY]
foreach file [concat $odb $spef $sdc $libs] {
  if {![file readable $file]} {
    puts "views_timing: FAIL cannot read $file"
    exit 1
  }
}

# One corner only
# Every Liberty file read here belongs to this corner. With a second corner
# loaded, the fast view takes the slow corner's clock-to-output.
foreach lib $libs { read_liberty $lib }
read_db $odb
source [file join [file dirname [file normalize [info script]]] views_names.tcl]

# The extraction names its hierarchy with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name xeng_$corner -cell_name xeng $liberty

# Insertion at each clock port
# The SDC of the views has no driving cell, so the clock edge is ideal at
# the port and the mean register arrival is the latency from the port.
foreach clock {clk pclk} {
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean] || $mean <= 0} {
    puts "views_timing: FAIL no mean arrival for $clock"
    exit 1
  }
  puts [format "insertion %s %s %.3f" $clock $corner $mean]
}
puts "views_timing: pass"
