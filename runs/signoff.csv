name,figure,value
kiowa_dbf,bench_cycles_per_pair,438
kiowa_dbf,cell_area_um2,1.46094e+06
kiowa_dbf,core_area_um2,6.2746e+06
kiowa_dbf,die_area_um2,6.386e+06
kiowa_dbf,excepted_endpoints,524
kiowa_dbf,exceptions,12
kiowa_dbf,hold_slack_ns,0.048388
kiowa_dbf,max_delays_ns,12
kiowa_dbf,period_ns,8.333
kiowa_dbf,power_mw,92.8941
kiowa_dbf,setup_slack_ns,0.249693
kiowa_dbf,synth_cells,67032
kiowa_dbf,timed_endpoints,80697
kiowa_dbf,wire_length_um,6.89928e+06
