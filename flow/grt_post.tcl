# Repair after the antenna rounds
# Antenna repair reroutes nets and adds jumpers and diodes after the timing
# repair, and nothing repaired them before detailed routing. In run 13b the
# setup slack went from +0.077 ns after repair to -1.92 ns after antenna
# repair, on a row engine net that reached 0.31 pF and 3.96 ns of slew.
estimate_parasitics -global_routing
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Chains of rebuffer cells are not stripped here: remove_buffers on the
# global-route database crashed in dbNet::mergeNet (tree trial 15c), so
# they are stripped at the tree stage only (flow/cts_post.tcl).
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
