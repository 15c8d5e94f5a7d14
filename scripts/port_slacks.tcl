# Worst setup and hold slack of every data port in ns, over every path
# group (clocks, asynchronous, path delay); "none" where no path is timed.
# Clock ports are left out.
proc port_slacks {} {
  set slacks {}
  foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach {check side} {setup max hold min} {
        if {$direction eq "in"} {
          set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        set slack none
        foreach end $ends {
          set value [get_property $end slack]
          if {$slack eq "none" || $value < $slack} { set slack $value }
        }
        if {$slack ne "none"} { set slack [format %.4f $slack] }
        lappend slacks [list $name $direction $check $slack]
      }
    }
  }
  return $slacks
}
