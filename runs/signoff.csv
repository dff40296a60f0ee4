name,figure,value
pso_slice,bench_cycles,46369
pso_slice,bench_pixels_per_cycle,4
pso_slice,cell_area_um2,3983.61
pso_slice,core_area_um2,24203.3
pso_slice,die_area_um2,24321
pso_slice,excepted_endpoints,0
pso_slice,exceptions,2
pso_slice,hold_slack_ns,0.003905
pso_slice,period_ns,0.941
pso_slice,power_mw,49.3078
pso_slice,setup_slack_ns,0.04629
pso_slice,synth_cells,22636
pso_slice,timed_endpoints,19284
pso_slice,wire_length_um,139458
pso_stress,bench_cycles,46369
pso_stress,bench_pixels_per_cycle,4
pso_stress,cell_area_um2,5966.53
pso_stress,core_area_um2,23367.7
pso_stress,die_area_um2,23483.9
pso_stress,excepted_endpoints,0
pso_stress,exceptions,2
pso_stress,hold_slack_ns,0.005096
pso_stress,period_ns,0.941
pso_stress,power_mw,56.7942
pso_stress,setup_slack_ns,0.008253
pso_stress,synth_cells,36414
pso_stress,timed_endpoints,31202
pso_stress,wire_length_um,216563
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
