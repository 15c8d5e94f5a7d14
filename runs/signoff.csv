name,figure,value
xeng,bench_latency_cycles,155
xeng,bench_snapshot_cycles,128
xeng,cell_area_um2,631518
xeng,core_area_um2,2.0113e+06
xeng,die_area_um2,2.08495e+06
xeng,die_aspect_ratio,1.59992
xeng,excepted_endpoints,165
xeng,exceptions,13
xeng,hold_slack_ns,0.050977
xeng,max_delays_ns,39.5
xeng,period_ns,7.5
xeng,power_mw,63.3245
xeng,setup_slack_ns,0.356579
xeng,synth_cells,33699
xeng,timed_endpoints,26694
xeng,wire_length_um,2.40023e+06
xeng-blank,bench_latency_cycles,155
xeng-blank,bench_snapshot_cycles,128
xeng-blank,cell_area_um2,679545
xeng-blank,core_area_um2,2.0113e+06
xeng-blank,die_area_um2,2.08495e+06
xeng-blank,die_aspect_ratio,1.59992
xeng-blank,excepted_endpoints,443
xeng-blank,exceptions,13
xeng-blank,hold_slack_ns,0.047127
xeng-blank,max_delays_ns,39.5
xeng-blank,period_ns,7.5
xeng-blank,power_mw,65.3557
xeng-blank,setup_slack_ns,0.125664
xeng-blank,synth_cells,36425
xeng-blank,timed_endpoints,28976
xeng-blank,wire_length_um,2.56785e+06
