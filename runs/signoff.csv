name,figure,value
pso_slice,bench_cycles,46369
pso_slice,bench_pixels_per_cycle,4
pso_slice,cell_area_um2,3986.13
pso_slice,core_area_um2,23632.7
pso_slice,die_area_um2,23747.1
pso_slice,excepted_endpoints,0
pso_slice,exceptions,2
pso_slice,hold_slack_ns,0.003043
pso_slice,period_ns,0.941
pso_slice,power_mw,49.3164
pso_slice,setup_slack_ns,0.031134
pso_slice,synth_cells,22636
pso_slice,timed_endpoints,19284
pso_slice,wire_length_um,137900
pso_slice_b0,bench_cycles,46369
pso_slice_b0,bench_pixels_per_cycle,4
pso_slice_b0,cell_area_um2,4023.83
pso_slice_b0,core_area_um2,23632.7
pso_slice_b0,die_area_um2,23747.1
pso_slice_b0,excepted_endpoints,0
pso_slice_b0,exceptions,2
pso_slice_b0,hold_slack_ns,0.007068
pso_slice_b0,period_ns,0.941
pso_slice_b0,power_mw,49.3926
pso_slice_b0,setup_slack_ns,0.004135
pso_slice_b0,synth_cells,25095
pso_slice_b0,timed_endpoints,19284
pso_slice_b0,wire_length_um,138167
pso_stress,bench_cycles,46369
pso_stress,bench_pixels_per_cycle,4
pso_stress,cell_area_um2,6038.19
pso_stress,core_area_um2,22467.4
pso_stress,die_area_um2,22578
pso_stress,excepted_endpoints,0
pso_stress,exceptions,2
pso_stress,hold_slack_ns,0.011135
pso_stress,period_ns,0.941
pso_stress,power_mw,56.8673
pso_stress,setup_slack_ns,0.011681
pso_stress,synth_cells,36539
pso_stress,timed_endpoints,31314
pso_stress,wire_length_um,222807
pso_stress_b0,bench_cycles,46369
pso_stress_b0,bench_pixels_per_cycle,4
pso_stress_b0,cell_area_um2,6079.01
pso_stress_b0,core_area_um2,22467.4
pso_stress_b0,die_area_um2,22578
pso_stress_b0,excepted_endpoints,0
pso_stress_b0,exceptions,2
pso_stress_b0,hold_slack_ns,0.00733
pso_stress_b0,period_ns,0.941
pso_stress_b0,power_mw,56.8941
pso_stress_b0,setup_slack_ns,-0.003375
pso_stress_b0,synth_cells,40740
pso_stress_b0,timed_endpoints,31314
pso_stress_b0,wire_length_um,223592
pso_top,bench_cycles,46369
pso_top,bench_pixels_per_cycle,4
pso_top,cell_area_um2,3153.8
pso_top,core_area_um2,138563
pso_top,die_area_um2,139028
pso_top,excepted_endpoints,1650
pso_top,exceptions,30
pso_top,gpixels_per_s,4.2508
pso_top,hold_slack_ns,0.004605
pso_top,max_delays_ns,0.941
pso_top,period_ns,0.941
pso_top,power_mw,6.59902
pso_top,setup_slack_ns,0.006107
pso_top,synth_cells,13550
pso_top,timed_endpoints,20096
pso_top,wire_length_um,311485
