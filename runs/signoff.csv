name,figure,value
morlaix,bench_latency_clocks,11
morlaix,bench_pixels_per_clock,2
morlaix,cell_area_um2,466754
morlaix,core_area_um2,5.61495e+06
morlaix,die_area_um2,5.65004e+06
morlaix,excepted_endpoints,6956
morlaix,exceptions,12
morlaix,hold_slack_ns,0.099366
morlaix,latency_spread_clocks,0
morlaix,max_delays_ns,12
morlaix,period_ns,12.019
morlaix,power_mw,105.282
morlaix,setup_slack_ns,0.308499
morlaix,synth_cells,31272
morlaix,timed_endpoints,34975
morlaix,wire_length_um,2.50654e+06
morlaix_b,bench_latency_clocks,11
morlaix_b,bench_pixels_per_clock,2
morlaix_b,cell_area_um2,467760
morlaix_b,core_area_um2,5.61495e+06
morlaix_b,die_area_um2,5.65004e+06
morlaix_b,excepted_endpoints,7032
morlaix_b,exceptions,12
morlaix_b,hold_slack_ns,0.09961
morlaix_b,latency_spread_clocks,0
morlaix_b,max_delays_ns,12
morlaix_b,period_ns,12.019
morlaix_b,power_mw,105.363
morlaix_b,setup_slack_ns,0.308499
morlaix_b,synth_cells,31508
morlaix_b,timed_endpoints,35077
morlaix_b,wire_length_um,2.51819e+06
morlaix_c,bench_latency_clocks,11
morlaix_c,bench_pixels_per_clock,2
morlaix_c,cell_area_um2,467760
morlaix_c,core_area_um2,5.61495e+06
morlaix_c,die_area_um2,5.65004e+06
morlaix_c,excepted_endpoints,7032
morlaix_c,exceptions,12
morlaix_c,hold_slack_ns,0.100896
morlaix_c,latency_spread_clocks,0
morlaix_c,max_delays_ns,12
morlaix_c,period_ns,12.019
morlaix_c,power_mw,105.42
morlaix_c,setup_slack_ns,0.308499
morlaix_c,synth_cells,31689
morlaix_c,timed_endpoints,35077
morlaix_c,wire_length_um,2.51904e+06
morlaix_f,bench_latency_clocks,11
morlaix_f,bench_pixels_per_clock,2
morlaix_f,cell_area_um2,487768
morlaix_f,core_area_um2,5.61495e+06
morlaix_f,die_area_um2,5.65004e+06
morlaix_f,excepted_endpoints,7018
morlaix_f,exceptions,12
morlaix_f,hold_slack_ns,0.085313
morlaix_f,latency_spread_clocks,0
morlaix_f,max_delays_ns,12
morlaix_f,period_ns,10.818
morlaix_f,power_mw,120.731
morlaix_f,setup_slack_ns,0.275551
morlaix_f,synth_cells,32971
morlaix_f,timed_endpoints,36739
morlaix_f,wire_length_um,2.55092e+06
morlaix_s,bench_latency_clocks,11
morlaix_s,bench_pixels_per_clock,2
morlaix_s,cell_area_um2,453552
morlaix_s,core_area_um2,4.72934e+06
morlaix_s,die_area_um2,4.76333e+06
morlaix_s,excepted_endpoints,7030
morlaix_s,exceptions,12
morlaix_s,hold_slack_ns,0.102897
morlaix_s,latency_spread_clocks,0
morlaix_s,max_delays_ns,12
morlaix_s,period_ns,12.019
morlaix_s,power_mw,102.962
morlaix_s,setup_slack_ns,0.202093
morlaix_s,synth_cells,31527
morlaix_s,timed_endpoints,35196
morlaix_s,wire_length_um,2.30612e+06
morlaix_sa1,bench_latency_clocks,11
morlaix_sa1,bench_pixels_per_clock,2
morlaix_sa1,cell_area_um2,453552
morlaix_sa1,core_area_um2,4.72934e+06
morlaix_sa1,die_area_um2,4.76333e+06
morlaix_sa1,excepted_endpoints,7040
morlaix_sa1,exceptions,12
morlaix_sa1,hold_slack_ns,0.102835
morlaix_sa1,latency_spread_clocks,0
morlaix_sa1,max_delays_ns,12
morlaix_sa1,period_ns,12.019
morlaix_sa1,power_mw,102.963
morlaix_sa1,setup_slack_ns,0.202093
morlaix_sa1,synth_cells,31531
morlaix_sa1,timed_endpoints,35208
morlaix_sa1,wire_length_um,2.3073e+06
