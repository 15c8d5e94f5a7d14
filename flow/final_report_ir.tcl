# IR figure of the final report
# The final report's own IR analysis feeds every strap, takes Metal1 at the
# wire estimates' resistance (ten times the LEF's) and runs at the slow
# corner with default activity, so it reads many times the slice's drop.
# Each of its IR reports is therefore followed by a note that it is not the
# project's figure and where that comes from.
rename analyze_power_grid flow_analyze_power_grid
proc analyze_power_grid {args} {
  flow_analyze_power_grid {*}$args
  puts "note: the IR drop above is the flow's own estimate (every strap a source, Metal1 at the wire estimates' resistance, slow corner, default activity), not the slice's IR drop."
  puts "note: the slice's IR drop is sign-off's ir check, fed at the chip's TopMetal2 landings with the workload at the typical corner (integration document, \"Power\")."
}
