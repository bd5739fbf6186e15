name,figure,value
itria_ce,bench_symbol_cycles,17206
itria_ce,cell_area_um2,8128.95
itria_ce,core_area_um2,21228.5
itria_ce,die_area_um2,21940
itria_ce,excepted_endpoints,852
itria_ce,exceptions,16
itria_ce,hold_slack_ns,0.008682
itria_ce,max_delays_ns,10.8138
itria_ce,period_ns,0.8138
itria_ce,power_mw,72.1508
itria_ce,setup_slack_ns,0.023571
itria_ce,synth_cells,41477
itria_ce,timed_endpoints,45271
itria_ce,wire_length_um,389916
