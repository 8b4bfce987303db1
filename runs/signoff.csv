name,figure,value
morlaix,bench_latency_clocks,11
morlaix,bench_pixels_per_clock,2
morlaix,cell_area_um2,444839
morlaix,core_area_um2,5.61495e+06
morlaix,die_area_um2,5.65004e+06
morlaix,excepted_endpoints,6660
morlaix,exceptions,12
morlaix,hold_slack_ns,0.037653
morlaix,latency_spread_clocks,0
morlaix,max_delays_ns,12
morlaix,period_ns,12.019
morlaix,power_mw,102.239
morlaix,setup_slack_ns,0.369216
morlaix,synth_cells,31177
morlaix,timed_endpoints,34195
morlaix,wire_length_um,2.39156e+06
morlaix_b,bench_latency_clocks,11
morlaix_b,bench_pixels_per_clock,2
morlaix_b,cell_area_um2,445616
morlaix_b,core_area_um2,5.61495e+06
morlaix_b,die_area_um2,5.65004e+06
morlaix_b,excepted_endpoints,6720
morlaix_b,exceptions,12
morlaix_b,hold_slack_ns,0.037619
morlaix_b,latency_spread_clocks,0
morlaix_b,max_delays_ns,12
morlaix_b,period_ns,12.019
morlaix_b,power_mw,102.288
morlaix_b,setup_slack_ns,0.320054
morlaix_b,synth_cells,31360
morlaix_b,timed_endpoints,34261
morlaix_b,wire_length_um,2.39774e+06
