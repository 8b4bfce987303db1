name,figure,value
morlaix,bench_latency_clocks,11
morlaix,bench_pixels_per_clock,2
morlaix,cell_area_um2,460602
morlaix,core_area_um2,5.61495e+06
morlaix,die_area_um2,5.65004e+06
morlaix,excepted_endpoints,6932
morlaix,exceptions,12
morlaix,hold_slack_ns,0.08633
morlaix,latency_spread_clocks,0
morlaix,max_delays_ns,12
morlaix,period_ns,12.019
morlaix,power_mw,103.908
morlaix,setup_slack_ns,0.530661
morlaix,synth_cells,31685
morlaix,timed_endpoints,35008
morlaix,wire_length_um,2.4684e+06
morlaix_b,bench_latency_clocks,11
morlaix_b,bench_pixels_per_clock,2
morlaix_b,cell_area_um2,461619
morlaix_b,core_area_um2,5.61495e+06
morlaix_b,die_area_um2,5.65004e+06
morlaix_b,excepted_endpoints,7008
morlaix_b,exceptions,12
morlaix_b,hold_slack_ns,0.086369
morlaix_b,latency_spread_clocks,0
morlaix_b,max_delays_ns,12
morlaix_b,period_ns,12.019
morlaix_b,power_mw,103.98
morlaix_b,setup_slack_ns,0.251774
morlaix_b,synth_cells,31624
morlaix_b,timed_endpoints,35110
morlaix_b,wire_length_um,2.47835e+06
morlaix_c,bench_latency_clocks,11
morlaix_c,bench_pixels_per_clock,2
morlaix_c,cell_area_um2,461619
morlaix_c,core_area_um2,5.61495e+06
morlaix_c,die_area_um2,5.65004e+06
morlaix_c,excepted_endpoints,7008
morlaix_c,exceptions,12
morlaix_c,hold_slack_ns,0.086499
morlaix_c,latency_spread_clocks,0
morlaix_c,max_delays_ns,12
morlaix_c,period_ns,12.019
morlaix_c,power_mw,104.025
morlaix_c,setup_slack_ns,0.057186
morlaix_c,synth_cells,31689
morlaix_c,timed_endpoints,35110
morlaix_c,wire_length_um,2.479e+06
morlaix_f,bench_latency_clocks,11
morlaix_f,bench_pixels_per_clock,2
morlaix_f,cell_area_um2,487730
morlaix_f,core_area_um2,5.61495e+06
morlaix_f,die_area_um2,5.65004e+06
morlaix_f,excepted_endpoints,7018
morlaix_f,exceptions,12
morlaix_f,hold_slack_ns,0.085311
morlaix_f,latency_spread_clocks,0
morlaix_f,max_delays_ns,12
morlaix_f,period_ns,10.818
morlaix_f,power_mw,120.707
morlaix_f,setup_slack_ns,0.275551
morlaix_f,synth_cells,32971
morlaix_f,timed_endpoints,36739
morlaix_f,wire_length_um,2.5509e+06
morlaix_s,bench_latency_clocks,11
morlaix_s,bench_pixels_per_clock,2
morlaix_s,cell_area_um2,460125
morlaix_s,core_area_um2,4.72934e+06
morlaix_s,die_area_um2,4.76333e+06
morlaix_s,excepted_endpoints,7032
morlaix_s,exceptions,12
morlaix_s,hold_slack_ns,0.110351
morlaix_s,latency_spread_clocks,0
morlaix_s,max_delays_ns,12
morlaix_s,period_ns,12.019
morlaix_s,power_mw,105.213
morlaix_s,setup_slack_ns,0.585107
morlaix_s,synth_cells,31550
morlaix_s,timed_endpoints,35143
morlaix_s,wire_length_um,2.32921e+06
morlaix_sa1,bench_latency_clocks,11
morlaix_sa1,bench_pixels_per_clock,2
morlaix_sa1,cell_area_um2,460125
morlaix_sa1,core_area_um2,4.72934e+06
morlaix_sa1,die_area_um2,4.76333e+06
morlaix_sa1,excepted_endpoints,7042
morlaix_sa1,exceptions,12
morlaix_sa1,hold_slack_ns,0.110351
morlaix_sa1,latency_spread_clocks,0
morlaix_sa1,max_delays_ns,12
morlaix_sa1,period_ns,12.019
morlaix_sa1,power_mw,105.214
morlaix_sa1,setup_slack_ns,0.585107
morlaix_sa1,synth_cells,31509
morlaix_sa1,timed_endpoints,35155
morlaix_sa1,wire_length_um,2.33022e+06
