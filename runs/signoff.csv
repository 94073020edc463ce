name,figure,value
projector,bench_backprojection_steps_per_cycle,1.979
projector,bench_cycles,12969
projector,bench_forward_steps_per_cycle,1.994
projector,bench_slanted_forward_steps_per_cycle,1.855
projector,cell_area_um2,7970.55
projector,core_area_um2,16454.5
projector,die_area_um2,17563.3
projector,excepted_endpoints,456
projector,exceptions,7
projector,hold_slack_ns,0.002637
projector,max_delays_ns,10.833
projector,period_ns,0.833
projector,power_mw,83.878
projector,setup_slack_ns,0.009309
projector,synth_cells,38914
projector,timed_endpoints,59449
projector,wire_length_um,513509
projector-eco,bench_backprojection_steps_per_cycle,1.979
projector-eco,bench_cycles,12969
projector-eco,bench_forward_steps_per_cycle,1.994
projector-eco,bench_slanted_forward_steps_per_cycle,1.855
projector-eco,cell_area_um2,7970.55
projector-eco,core_area_um2,16454.5
projector-eco,die_area_um2,17563.3
projector-eco,excepted_endpoints,456
projector-eco,exceptions,7
projector-eco,hold_slack_ns,0.002639
projector-eco,max_delays_ns,10.833
projector-eco,period_ns,0.833
projector-eco,power_mw,83.884
projector-eco,setup_slack_ns,0.009899
projector-eco,synth_cells,38914
projector-eco,timed_endpoints,59449
projector-eco,wire_length_um,513734
projector-tall,bench_backprojection_steps_per_cycle,1.979
projector-tall,bench_cycles,12969
projector-tall,bench_forward_steps_per_cycle,1.994
projector-tall,bench_slanted_forward_steps_per_cycle,1.855
projector-tall,cell_area_um2,7941.04
projector-tall,core_area_um2,16467
projector-tall,die_area_um2,17569.7
projector-tall,excepted_endpoints,456
projector-tall,exceptions,7
projector-tall,hold_slack_ns,0.003275
projector-tall,max_delays_ns,10.833
projector-tall,period_ns,0.833
projector-tall,power_mw,84.2366
projector-tall,setup_slack_ns,0.027856
projector-tall,synth_cells,38914
projector-tall,timed_endpoints,59449
projector-tall,wire_length_um,553973
projector-tall-eco,bench_backprojection_steps_per_cycle,1.979
projector-tall-eco,bench_cycles,12969
projector-tall-eco,bench_forward_steps_per_cycle,1.994
projector-tall-eco,bench_slanted_forward_steps_per_cycle,1.855
projector-tall-eco,cell_area_um2,7941.04
projector-tall-eco,core_area_um2,16467
projector-tall-eco,die_area_um2,17569.7
projector-tall-eco,excepted_endpoints,456
projector-tall-eco,exceptions,7
projector-tall-eco,hold_slack_ns,0.003275
projector-tall-eco,max_delays_ns,10.833
projector-tall-eco,period_ns,0.833
projector-tall-eco,power_mw,84.2403
projector-tall-eco,setup_slack_ns,0.027804
projector-tall-eco,synth_cells,38914
projector-tall-eco,timed_endpoints,59449
projector-tall-eco,wire_length_um,554080
