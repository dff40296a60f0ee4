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
