name,figure,value
fbf_tile,bench_beams_per_cycle,128
fbf_tile,bench_cycles,6376
fbf_tile,bench_latency_cycles,19
fbf_tile,cell_area_um2,4331.47
fbf_tile,core_area_um2,7464.96
fbf_tile,die_area_um2,7842.87
fbf_tile,excepted_endpoints,0
fbf_tile,exceptions,2
fbf_tile,hold_slack_ns,0.004868
fbf_tile,period_ns,1
fbf_tile,power_mw,11.895
fbf_tile,setup_slack_ns,0.021692
fbf_tile,synth_cells,26628
fbf_tile,timed_endpoints,15976
fbf_tile,wire_length_um,110698
fbf_top,bench_beams_per_cycle,128
fbf_top,bench_cycles,6376
fbf_top,bench_latency_cycles,19
fbf_top,cell_area_um2,6095.11
fbf_top,core_area_um2,174758
fbf_top,die_area_um2,176642
fbf_top,excepted_endpoints,108
fbf_top,exceptions,20
fbf_top,hold_slack_ns,0.008108
fbf_top,max_delays_ns,1
fbf_top,period_ns,1
fbf_top,power_mw,241.454
fbf_top,setup_slack_ns,0.076111
fbf_top,synth_cells,23254
fbf_top,timed_endpoints,44521
fbf_top,wire_length_um,1.30312e+06
