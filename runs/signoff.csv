name,figure,value
kiowa_dbf,bench_cycles_per_pair,438
kiowa_dbf,cell_area_um2,1.47101e+06
kiowa_dbf,core_area_um2,6.2746e+06
kiowa_dbf,die_area_um2,6.386e+06
kiowa_dbf,excepted_endpoints,516
kiowa_dbf,exceptions,12
kiowa_dbf,hold_slack_ns,0.057736
kiowa_dbf,max_delays_ns,12
kiowa_dbf,period_ns,8.333
kiowa_dbf,power_mw,93.127
kiowa_dbf,setup_slack_ns,0.363498
kiowa_dbf,synth_cells,67032
kiowa_dbf,timed_endpoints,80697
kiowa_dbf,wire_length_um,6.70584e+06
kiowa_dbf-eco1,bench_cycles_per_pair,438
kiowa_dbf-eco1,cell_area_um2,1.47281e+06
kiowa_dbf-eco1,core_area_um2,6.2746e+06
kiowa_dbf-eco1,die_area_um2,6.386e+06
kiowa_dbf-eco1,excepted_endpoints,516
kiowa_dbf-eco1,exceptions,12
kiowa_dbf-eco1,hold_slack_ns,0.058137
kiowa_dbf-eco1,max_delays_ns,12
kiowa_dbf-eco1,period_ns,8.333
kiowa_dbf-eco1,power_mw,93.8374
kiowa_dbf-eco1,setup_slack_ns,0.363467
kiowa_dbf-eco1,synth_cells,67131
kiowa_dbf-eco1,timed_endpoints,80823
kiowa_dbf-eco1,wire_length_um,6.75545e+06
kiowa_dbf_135,bench_cycles_per_pair,438
kiowa_dbf_135,cell_area_um2,1.50865e+06
kiowa_dbf_135,core_area_um2,6.2746e+06
kiowa_dbf_135,die_area_um2,6.386e+06
kiowa_dbf_135,excepted_endpoints,528
kiowa_dbf_135,exceptions,12
kiowa_dbf_135,hold_slack_ns,0.059789
kiowa_dbf_135,max_delays_ns,11.4
kiowa_dbf_135,period_ns,7.407
kiowa_dbf_135,power_mw,107.538
kiowa_dbf_135,setup_slack_ns,0.235829
kiowa_dbf_135,synth_cells,67994
kiowa_dbf_135,timed_endpoints,81513
kiowa_dbf_135,wire_length_um,6.58811e+06
kiowa_dbf_135-eco2,bench_cycles_per_pair,438
kiowa_dbf_135-eco2,cell_area_um2,1.49699e+06
kiowa_dbf_135-eco2,core_area_um2,6.2746e+06
kiowa_dbf_135-eco2,die_area_um2,6.386e+06
kiowa_dbf_135-eco2,excepted_endpoints,516
kiowa_dbf_135-eco2,exceptions,12
kiowa_dbf_135-eco2,hold_slack_ns,0.052218
kiowa_dbf_135-eco2,max_delays_ns,11.4
kiowa_dbf_135-eco2,period_ns,7.407
kiowa_dbf_135-eco2,power_mw,103.393
kiowa_dbf_135-eco2,setup_slack_ns,0.177865
kiowa_dbf_135-eco2,synth_cells,67225
kiowa_dbf_135-eco2,timed_endpoints,81423
kiowa_dbf_135-eco2,wire_length_um,6.72603e+06
