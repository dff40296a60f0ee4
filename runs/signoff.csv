name,figure,value
pso_slice,bench_cycles,46369
pso_slice,bench_pixels_per_cycle,4
pso_slice,cell_area_um2,3984.29
pso_slice,core_area_um2,23632.7
pso_slice,die_area_um2,23747.1
pso_slice,excepted_endpoints,0
pso_slice,exceptions,2
pso_slice,hold_slack_ns,0.003189
pso_slice,period_ns,0.941
pso_slice,power_mw,49.3152
pso_slice,setup_slack_ns,0.029104
pso_slice,synth_cells,22636
pso_slice,timed_endpoints,19284
pso_slice,wire_length_um,137832
pso_stress,bench_cycles,46369
pso_stress,bench_pixels_per_cycle,4
pso_stress,cell_area_um2,5976.66
pso_stress,core_area_um2,22467.4
pso_stress,die_area_um2,22578
pso_stress,excepted_endpoints,0
pso_stress,exceptions,2
pso_stress,hold_slack_ns,0.0106
pso_stress,period_ns,0.941
pso_stress,power_mw,56.7177
pso_stress,setup_slack_ns,0.0087
pso_stress,synth_cells,36480
pso_stress,timed_endpoints,31202
pso_stress,wire_length_um,218050
pso_top,bench_cycles,46369
pso_top,bench_pixels_per_cycle,4
pso_top,cell_area_um2,3189.14
pso_top,core_area_um2,142871
pso_top,die_area_um2,143359
pso_top,excepted_endpoints,1642
pso_top,exceptions,30
pso_top,gpixels_per_s,4.2508
pso_top,hold_slack_ns,-0.039021
pso_top,max_delays_ns,0.941
pso_top,period_ns,0.941
pso_top,power_mw,260.707
pso_top,setup_slack_ns,-3.24632
pso_top,synth_cells,13594
pso_top,timed_endpoints,20093
pso_top,wire_length_um,310061
