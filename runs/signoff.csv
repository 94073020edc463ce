name,figure,value
projector,bench_backprojection_steps_per_cycle,1.984
projector,bench_cycles,12920
projector,bench_forward_steps_per_cycle,1.994
projector,bench_slanted_forward_steps_per_cycle,1.855
projector,cell_area_um2,8256.71
projector,core_area_um2,16454.5
projector,die_area_um2,17563.3
projector,excepted_endpoints,292
projector,exceptions,8
projector,hold_slack_ns,0.005765
projector,max_delays_ns,10.943
projector,period_ns,0.943
projector,power_mw,78.0388
projector,setup_slack_ns,0.056601
projector,synth_cells,38526
projector,timed_endpoints,47852
projector,wire_length_um,538881
