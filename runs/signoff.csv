name,figure,value
jsa_tile,cell_area_um2,3859.15
jsa_tile,core_area_um2,5996.43
jsa_tile,die_area_um2,6356.03
jsa_tile,excepted_endpoints,0
jsa_tile,exceptions,4
jsa_tile,hold_slack_ns,0.006
jsa_tile,period_ns,0.943
jsa_tile,power_mw,10.084
jsa_tile,setup_slack_ns,0.024655
jsa_tile,synth_cells,18954
jsa_tile,timed_endpoints,19718
jsa_tile,wire_length_um,113617
