name,figure,value
tlp,bench_down_latency_cycles,15.5
tlp,bench_down_mbps,633.7
tlp,bench_up_latency_cycles,14.5
tlp,bench_up_mbps,633.8
tlp,cell_area_um2,684052
tlp,core_area_um2,5.91684e+06
tlp,die_area_um2,5.98572e+06
tlp,excepted_endpoints,820
tlp,exceptions,14
tlp,hold_slack_ns,0.063578
tlp,max_delays_ns,17.5
tlp,period_ns,12.5
tlp,power_mw,159.397
tlp,setup_slack_ns,0.162473
tlp,synth_cells,64373
tlp,timed_endpoints,45064
tlp,wire_length_um,4.51849e+06
