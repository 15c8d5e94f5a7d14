# Global route capacity: Metal2 and Metal3 carry the cells' pin access and
# most local wiring, so their capacity is cut most, which spreads the load
# and shortens detailed routing. Run 03 (four lanes) overflowed 102 times at
# 0.65 and 0.5 on these two. The channels run east to west, and their
# horizontal tracks ran short in run 07, so Metal3 keeps more than Metal2.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Repair margins after global routing
# The fitted estimates put the worst 50 paths within 0.22 ns rms of
# sign-off's slack, and 0.2 ns covered 44 of them (record of the estimates
# run). Run 13 left 52 SRAM address pins over their 0.6 ns slew limit and 11
# pins over 0.3 pF after the stock repair, so slew and capacitance are
# repaired to 80% of the limits.
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# Antenna diodes at the SRAM pins before the first global route
# (flow/sram_diodes.tcl). The ECO reads this file for the settings above
# and places its own diodes after its repairs.
if {![info exists ::eco_session]} {
  source [file join [file dirname [info script]] sram_diodes.tcl]
  sram_diodes flow
  sram_diodes_legalise
}
