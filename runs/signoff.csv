name,figure,value
djc_top,bench_frames_per_crossing,1
djc_top,bench_hits_per_cycle,4
djc_top,bench_latency_cycles,16
djc_top,bench_latency_spread_cycles,0
djc_top,cell_area_um2,802525
djc_top,core_area_um2,1.50121e+06
djc_top,die_area_um2,1.61568e+06
djc_top,excepted_endpoints,380
djc_top,exceptions,10
djc_top,hold_slack_ns,0.047698
djc_top,max_delays_ns,8.316
djc_top,period_ns,8.316
djc_top,power_mw,42.8419
djc_top,setup_slack_ns,0.335926
djc_top,synth_cells,34808
djc_top,timed_endpoints,34979
djc_top,wire_length_um,2.20648e+06
djc_top_jet_count,bench_frames_per_crossing,1
djc_top_jet_count,bench_hits_per_cycle,4
djc_top_jet_count,bench_latency_cycles,16
djc_top_jet_count,bench_latency_spread_cycles,0
djc_top_jet_count,cell_area_um2,807080
djc_top_jet_count,core_area_um2,1.50121e+06
djc_top_jet_count,die_area_um2,1.61568e+06
djc_top_jet_count,excepted_endpoints,380
djc_top_jet_count,exceptions,10
djc_top_jet_count,hold_slack_ns,0.025584
djc_top_jet_count,max_delays_ns,8.316
djc_top_jet_count,period_ns,8.316
djc_top_jet_count,power_mw,42.9793
djc_top_jet_count,setup_slack_ns,0.059518
djc_top_jet_count,synth_cells,34808
djc_top_jet_count,timed_endpoints,34979
djc_top_jet_count,wire_length_um,2.25444e+06
