name,figure,value
djc_top,bench_frames_per_crossing,1
djc_top,bench_hits_per_cycle,4
djc_top,bench_latency_cycles,16
djc_top,bench_latency_spread_cycles,0
djc_top,cell_area_um2,760041
djc_top,core_area_um2,1.50121e+06
djc_top,die_area_um2,1.61568e+06
djc_top,excepted_endpoints,380
djc_top,exceptions,10
djc_top,hold_slack_ns,0.047979
djc_top,max_delays_ns,8.316
djc_top,period_ns,8.316
djc_top,power_mw,24.9648
djc_top,setup_slack_ns,0.279396
djc_top,synth_cells,34720
djc_top,timed_endpoints,40442
djc_top,wire_length_um,2.24887e+06
djc_top_jet_mask,bench_frames_per_crossing,1
djc_top_jet_mask,bench_hits_per_cycle,4
djc_top_jet_mask,bench_latency_cycles,16
djc_top_jet_mask,bench_latency_spread_cycles,0
djc_top_jet_mask,cell_area_um2,760041
djc_top_jet_mask,core_area_um2,1.50121e+06
djc_top_jet_mask,die_area_um2,1.61568e+06
djc_top_jet_mask,excepted_endpoints,380
djc_top_jet_mask,exceptions,10
djc_top_jet_mask,hold_slack_ns,0.047988
djc_top_jet_mask,max_delays_ns,8.316
djc_top_jet_mask,period_ns,8.316
djc_top_jet_mask,power_mw,24.9662
djc_top_jet_mask,setup_slack_ns,0.279412
djc_top_jet_mask,synth_cells,34744
djc_top_jet_mask,timed_endpoints,40458
djc_top_jet_mask,wire_length_um,2.2513e+06
