name,figure,value
lz_engine,bench_cycles,46477
lz_engine,bench_priming_cycles,1031
lz_engine,cell_area_um2,3509.11
lz_engine,core_area_um2,13654.8
lz_engine,die_area_um2,14164.8
lz_engine,excepted_endpoints,0
lz_engine,exceptions,4
lz_engine,hold_slack_ns,0.010506
lz_engine,period_ns,0.943
lz_engine,power_mw,76.7217
lz_engine,setup_slack_ns,0.041175
lz_engine,synth_cells,21535
lz_engine,timed_endpoints,20260
lz_engine,wire_length_um,149021
