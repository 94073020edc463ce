name,figure,value
projector,bench_backprojection_steps_per_cycle,1.984
projector,bench_cycles,12920
projector,bench_forward_steps_per_cycle,1.994
projector,bench_slanted_forward_steps_per_cycle,1.855
projector,cell_area_um2,7922.48
projector,core_area_um2,16454.5
projector,die_area_um2,17563.3
projector,excepted_endpoints,456
projector,exceptions,7
projector,hold_slack_ns,0.006581
projector,max_delays_ns,10.943
projector,period_ns,0.943
projector,power_mw,77.7243
projector,setup_slack_ns,0.053061
projector,synth_cells,38526
projector,timed_endpoints,59217
projector,wire_length_um,562952
