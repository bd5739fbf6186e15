name,figure,value
itria_ce,bench_symbol_cycles,19656
itria_ce,cell_area_um2,5421.88
itria_ce,core_area_um2,16929.1
itria_ce,die_area_um2,17566
itria_ce,excepted_endpoints,848
itria_ce,exceptions,16
itria_ce,hold_slack_ns,0.008346
itria_ce,max_delays_ns,10.8138
itria_ce,period_ns,0.8138
itria_ce,power_mw,67.5983
itria_ce,setup_slack_ns,0.017583
itria_ce,synth_cells,26657
itria_ce,timed_endpoints,31879
itria_ce,wire_length_um,224444
