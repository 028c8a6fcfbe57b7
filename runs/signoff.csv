name,figure,value
nlc_tile,bench_cycles,2320
nlc_tile,bench_latency_cycles,18
nlc_tile,bench_symbols_per_cycle,8
nlc_tile,cell_area_um2,4190.09
nlc_tile,core_area_um2,6677.06
nlc_tile,die_area_um2,7056.14
nlc_tile,excepted_endpoints,0
nlc_tile,exceptions,1
nlc_tile,hold_slack_ns,0.00807
nlc_tile,period_ns,0.889
nlc_tile,power_mw,22.034
nlc_tile,setup_slack_ns,0.0159
nlc_tile,synth_cells,29978
nlc_tile,timed_endpoints,11241
nlc_tile,wire_length_um,133252
nlc_top,bench_cycles,2320
nlc_top,bench_latency_cycles,18
nlc_top,bench_symbols_per_cycle,8
nlc_top,cell_area_um2,4244.22
nlc_top,core_area_um2,158645
nlc_top,die_area_um2,159302
nlc_top,excepted_endpoints,0
nlc_top,exceptions,1
nlc_top,hold_slack_ns,0.00737
nlc_top,period_ns,0.889
nlc_top,power_mw,387.333
nlc_top,setup_slack_ns,0.026692
nlc_top,synth_cells,16459
nlc_top,timed_endpoints,33047
nlc_top,wire_length_um,510517
