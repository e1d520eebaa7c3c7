name,figure,value
lz_cluster,bench_bytes_per_cycle,6.439
lz_cluster,bench_cycles,27809
lz_cluster,cell_area_um2,5766.04
lz_cluster,core_area_um2,196154
lz_cluster,die_area_um2,198201
lz_cluster,excepted_endpoints,1496
lz_cluster,exceptions,18
lz_cluster,hold_slack_ns,0.006027
lz_cluster,max_delays_ns,6.943
lz_cluster,period_ns,0.943
lz_cluster,power_mw,705.763
lz_cluster,setup_slack_ns,0.004643
lz_cluster,synth_cells,25592
lz_cluster,timed_endpoints,32650
lz_cluster,wire_length_um,1.34701e+06
lz_engine,bench_cycles,46477
lz_engine,bench_priming_cycles,1031
lz_engine,cell_area_um2,3501.98
lz_engine,core_area_um2,13654.8
lz_engine,die_area_um2,14164.8
lz_engine,excepted_endpoints,0
lz_engine,exceptions,4
lz_engine,hold_slack_ns,0.009714
lz_engine,period_ns,0.943
lz_engine,power_mw,76.7214
lz_engine,setup_slack_ns,0.034362
lz_engine,synth_cells,21535
lz_engine,timed_endpoints,20260
lz_engine,wire_length_um,148981
