name,figure,value
djc_top,bench_frames_per_crossing,1
djc_top,bench_hits_per_cycle,4
djc_top,bench_latency_cycles,16
djc_top,bench_latency_spread_cycles,0
djc_top,cell_area_um2,764459
djc_top,core_area_um2,1.50121e+06
djc_top,die_area_um2,1.61568e+06
djc_top,excepted_endpoints,380
djc_top,exceptions,10
djc_top,hold_slack_ns,0.026366
djc_top,max_delays_ns,8.316
djc_top,period_ns,8.316
djc_top,power_mw,24.9123
djc_top,setup_slack_ns,0.24053
djc_top,synth_cells,34679
djc_top,timed_endpoints,40481
djc_top,wire_length_um,2.23572e+06
