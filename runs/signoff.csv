name,figure,value
morlaix,bench_latency_clocks,11
morlaix,bench_pixels_per_clock,2
morlaix,cell_area_um2,442110
morlaix,core_area_um2,5.61495e+06
morlaix,die_area_um2,5.65004e+06
morlaix,excepted_endpoints,5740
morlaix,exceptions,12
morlaix,hold_slack_ns,0.08715
morlaix,latency_spread_clocks,0
morlaix,max_delays_ns,12
morlaix,period_ns,12.019
morlaix,power_mw,129.226
morlaix,setup_slack_ns,0.794027
morlaix,synth_cells,31309
morlaix,timed_endpoints,32255
morlaix,wire_length_um,2.37068e+06
