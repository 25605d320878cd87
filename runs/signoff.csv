name,figure,value
jsa,bench_lanes,3
jsa,bench_round_cycles,19921
jsa,cell_area_um2,7082.63
jsa,core_area_um2,248021
jsa,die_area_um2,250217
jsa,excepted_endpoints,344
jsa,exceptions,10
jsa,hold_slack_ns,0.008731
jsa,max_delays_ns,5.943
jsa,period_ns,0.943
jsa,power_mw,255.315
jsa,round_cycles_times_lanes,59763
jsa,setup_slack_ns,0.057095
jsa,synth_cells,22309
jsa,timed_endpoints,34056
jsa,wire_length_um,1.13527e+06
jsa_tile,cell_area_um2,5526.32
jsa_tile,core_area_um2,8938.36
jsa_tile,die_area_um2,9376.46
jsa_tile,excepted_endpoints,0
jsa_tile,exceptions,4
jsa_tile,hold_slack_ns,0.012379
jsa_tile,period_ns,0.943
jsa_tile,power_mw,12.9142
jsa_tile,setup_slack_ns,0.036822
jsa_tile,synth_cells,30607
jsa_tile,timed_endpoints,23876
jsa_tile,wire_length_um,224347
