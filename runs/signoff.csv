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
itria_ce-1.1,bench_symbol_cycles,17206
itria_ce-1.1,cell_area_um2,8128.95
itria_ce-1.1,core_area_um2,21228.5
itria_ce-1.1,die_area_um2,21940
itria_ce-1.1,excepted_endpoints,856
itria_ce-1.1,exceptions,16
itria_ce-1.1,hold_slack_ns,0.008681
itria_ce-1.1,max_delays_ns,10.8138
itria_ce-1.1,period_ns,0.8138
itria_ce-1.1,power_mw,72.146
itria_ce-1.1,setup_slack_ns,0.023571
itria_ce-1.1,synth_cells,41212
itria_ce-1.1,timed_endpoints,45275
itria_ce-1.1,wire_length_um,390562
itria_ce-1.2,bench_symbol_cycles,17206
itria_ce-1.2,cell_area_um2,8046.4
itria_ce-1.2,core_area_um2,21228.5
itria_ce-1.2,die_area_um2,21940
itria_ce-1.2,excepted_endpoints,856
itria_ce-1.2,exceptions,16
itria_ce-1.2,hold_slack_ns,0.00257
itria_ce-1.2,max_delays_ns,10.8138
itria_ce-1.2,period_ns,0.8138
itria_ce-1.2,power_mw,52.7038
itria_ce-1.2,setup_slack_ns,0.022151
itria_ce-1.2,synth_cells,40955
itria_ce-1.2,timed_endpoints,45317
itria_ce-1.2,wire_length_um,375529
itria_ce-1.3,bench_symbol_cycles,17206
itria_ce-1.3,cell_area_um2,8370.66
itria_ce-1.3,core_area_um2,21228.5
itria_ce-1.3,die_area_um2,21940
itria_ce-1.3,excepted_endpoints,856
itria_ce-1.3,exceptions,16
itria_ce-1.3,hold_slack_ns,0.008001
itria_ce-1.3,max_delays_ns,10.7398
itria_ce-1.3,period_ns,0.7398
itria_ce-1.3,power_mw,57.656
itria_ce-1.3,setup_slack_ns,0.026098
itria_ce-1.3,synth_cells,43224
itria_ce-1.3,timed_endpoints,46441
itria_ce-1.3,wire_length_um,401524
itria_ce-1.4,bench_symbol_cycles,17206
itria_ce-1.4,cell_area_um2,8022.12
itria_ce-1.4,core_area_um2,17488.3
itria_ce-1.4,die_area_um2,18137.5
itria_ce-1.4,excepted_endpoints,856
itria_ce-1.4,exceptions,16
itria_ce-1.4,hold_slack_ns,0.008096
itria_ce-1.4,max_delays_ns,10.8138
itria_ce-1.4,period_ns,0.8138
itria_ce-1.4,power_mw,52.3273
itria_ce-1.4,setup_slack_ns,0.017667
itria_ce-1.4,synth_cells,40955
itria_ce-1.4,timed_endpoints,45317
itria_ce-1.4,wire_length_um,360808
