name,figure,value
morlaix,bench_latency_clocks,11
morlaix,bench_pixels_per_clock,2
morlaix,cell_area_um2,448131
morlaix,core_area_um2,5.61495e+06
morlaix,die_area_um2,5.65004e+06
morlaix,excepted_endpoints,6316
morlaix,exceptions,12
morlaix,hold_slack_ns,0.073911
morlaix,latency_spread_clocks,0
morlaix,max_delays_ns,12
morlaix,period_ns,12.019
morlaix,power_mw,128.38
morlaix,setup_slack_ns,0.351829
morlaix,synth_cells,31797
morlaix,timed_endpoints,33587
morlaix,wire_length_um,2.43624e+06
morlaix_b,bench_latency_clocks,11
morlaix_b,bench_pixels_per_clock,2
morlaix_b,cell_area_um2,448929
morlaix_b,core_area_um2,5.61495e+06
morlaix_b,die_area_um2,5.65004e+06
morlaix_b,excepted_endpoints,6376
morlaix_b,exceptions,12
morlaix_b,hold_slack_ns,0.074147
morlaix_b,latency_spread_clocks,0
morlaix_b,max_delays_ns,12
morlaix_b,period_ns,12.019
morlaix_b,power_mw,128.422
morlaix_b,setup_slack_ns,0.3518
morlaix_b,synth_cells,32117
morlaix_b,timed_endpoints,33653
morlaix_b,wire_length_um,2.44139e+06
