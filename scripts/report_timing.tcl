# Placed timing in one sign-off mode, with placement parasitics
#   openroad -exit -no_init scripts/report_timing.tcl
#   (TIMING_ODB, TIMING_SDC, SLOW_LIBS and FAST_LIBS name the inputs)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "mode [file rootname [file tail $::env(TIMING_SDC)]], clocks ideal, placement parasitics"
puts [format "setup WNS %.3f ns, TNS %.2f ns (slow corner)" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "hold  WNS %.3f ns, TNS %.2f ns (fast corner)" \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts [format "failing setup endpoints: %d" [sta::endpoint_violation_count max]]

# Worst paths by endpoint, with their cell stages and what dominates
puts ""
puts [format "%8s %6s %6s %6s  %-44s %s" slack stages cells wire start end]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set wire_delay 0.0
  # A macro's start point already carries its clock to output.
  set cell_delay [get_property [lindex $points 0] arrival]
  set stages [expr {$cell_delay > 0.0}]
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {[get_full_name [get_cells -of_objects $pin]] eq [lindex $previous 0] && [get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        incr stages
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set owner [expr {[catch {get_full_name [get_cells -of_objects $pin]} name] ? "" : $name}]
    set previous [list $owner $arrival]
  }
  puts [format "%8.3f %6d %6.2f %6.2f  %-44s %s" [get_property $path_end slack] $stages $cell_delay $wire_delay \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
