name,figure,value
gsa_cluster,bench_sustained_end_ns,20291
gsa_cluster,bench_sustained_start_ns,15401
gsa_cluster,bench_sweep_cycles,156
gsa_cluster,cell_area_um2,4759.82
gsa_cluster,core_area_um2,191180
gsa_cluster,die_area_um2,196866
gsa_cluster,excepted_endpoints,692
gsa_cluster,exceptions,12
gsa_cluster,hold_slack_ns,0.003754
gsa_cluster,max_delays_ns,1
gsa_cluster,period_ns,1
gsa_cluster,power_mw,222.264
gsa_cluster,setup_slack_ns,0.015432
gsa_cluster,synth_cells,24909
gsa_cluster,timed_endpoints,41244
gsa_cluster,wire_length_um,577804
gsa_tile,bench_sustained_end_ns,20245
gsa_tile,bench_sustained_start_ns,15357
gsa_tile,bench_sweep_cycles,156
gsa_tile,cell_area_um2,3629.12
gsa_tile,core_area_um2,6169.02
gsa_tile,die_area_um2,6526.4
gsa_tile,excepted_endpoints,0
gsa_tile,exceptions,2
gsa_tile,hold_slack_ns,0.002913
gsa_tile,period_ns,1
gsa_tile,power_mw,3.45716
gsa_tile,setup_slack_ns,0.002899
gsa_tile,synth_cells,26598
gsa_tile,timed_endpoints,11928
gsa_tile,wire_length_um,159115
