# SRAMs stay where the base's floorplan put them (flow/frozen_floorplan.tcl)
# The stock macro placer, called next, refuses a layout with no free macro,
# so it is replaced by a no-op.
rename rtl_macro_placer ""
proc rtl_macro_placer {args} {
  utl::info FLW 989 "SRAMs are placed by the base's floorplan"
}
