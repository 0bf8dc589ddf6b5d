name,figure,value
tlp,bench_down_latency_cycles,15.5
tlp,bench_down_mbps,633.7
tlp,bench_up_latency_cycles,14.5
tlp,bench_up_mbps,633.8
tlp,cell_area_um2,685176
tlp,core_area_um2,5.91684e+06
tlp,die_area_um2,5.98572e+06
tlp,excepted_endpoints,808
tlp,exceptions,12
tlp,hold_slack_ns,0.100135
tlp,max_delays_ns,12.5
tlp,period_ns,12.5
tlp,power_mw,159.225
tlp,setup_slack_ns,0.123774
tlp,synth_cells,65376
tlp,timed_endpoints,45053
tlp,wire_length_um,4.54318e+06
