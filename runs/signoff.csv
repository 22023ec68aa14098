name,figure,value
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
