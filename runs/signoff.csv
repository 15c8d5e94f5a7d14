name,figure,value
xeng,bench_latency_cycles,155
xeng,bench_snapshot_cycles,128
xeng,cell_area_um2,642895
xeng,core_area_um2,2.0113e+06
xeng,die_area_um2,2.08495e+06
xeng,die_aspect_ratio,1.59992
xeng,excepted_endpoints,165
xeng,exceptions,13
xeng,hold_slack_ns,0.042889
xeng,max_delays_ns,39.5
xeng,period_ns,7.5
xeng,power_mw,63.1467
xeng,setup_slack_ns,0.392738
xeng,synth_cells,33696
xeng,timed_endpoints,26652
xeng,wire_length_um,2.47464e+06
xeng-blank,bench_latency_cycles,155
xeng-blank,bench_snapshot_cycles,128
xeng-blank,cell_area_um2,668430
xeng-blank,core_area_um2,2.0113e+06
xeng-blank,die_area_um2,2.08495e+06
xeng-blank,die_aspect_ratio,1.59992
xeng-blank,excepted_endpoints,443
xeng-blank,exceptions,13
xeng-blank,hold_slack_ns,0.035703
xeng-blank,max_delays_ns,39.5
xeng-blank,period_ns,7.5
xeng-blank,power_mw,61.1716
xeng-blank,setup_slack_ns,0.156529
xeng-blank,synth_cells,36302
xeng-blank,timed_endpoints,29050
xeng-blank,wire_length_um,2.42652e+06
