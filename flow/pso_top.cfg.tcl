# pso_top settings

# synthesis: the partitions' RTL is read for their ports only
set top_module pso_top
set rtl_files {
  pso_pkg.sv
  pso_clock_gate.sv
  pso_reset_sync.sv
  pso_slice.sv
  pso_slice_aligner.sv
  pso_slice_filter.sv
  pso_slice_flush.sv
  pso_slice_frame_set.sv
  pso_slice_horizontal_filter.sv
  pso_slice_input.sv
  pso_slice_line_store.sv
  pso_slice_output.sv
  pso_slice_predict.sv
  pso_slice_row_taps.sv
  pso_slice_vertical_filter.sv
  pso_slice_word_assembly.sv
  pso_sram_256x128.sv
  pso_sram_256x64.sv
  pso_stress.sv
  pso_stress_bank.sv
  pso_stress_block_sum.sv
  pso_stress_burst.sv
  pso_stress_lane.sv
  pso_stress_merge.sv
  pso_stress_pwl.sv
  pso_stress_queue.sv
  pso_stress_regs.sv
  pso_sync.sv
  pso_top.sv
  pso_top_broadcast.sv
  pso_top_coef_gen.sv
  pso_top_config.sv
  pso_top_message.sv
  pso_top_regfile.sv
  pso_top_reset.sv
  pso_top_ring_node.sv
  pso_top_sequencer.sv
  pso_top_wear_tap.sv
  pso_top_write_fifo.sv
}
set macro_masters {fakeram_256x128 fakeram_256x64}
set hard_blocks {pso_slice pso_stress}
set synth_vts {RVT LVT SLVT}
set synth_period_ps 941
# the copies of the last core reset stage, one beside each partition, and the reset synchronizers, since synthesis
# merged the AXI4 valid flag's synchronizer with the core reset's (run 6 trial: the core reset came from the east strip)
set keep_registers {*reset_copy* *_reset_sync.* u_axi_valid_sync.*}
# registers keep the instance path of their RTL unit, so that the floorplan finds them by unit
set keep_unit_names 1

# scan: the partitions' chains are joined in the RTL, the top's own flops make one chain per clock
set scan_enable_port scan_en
# scan ports that the func constraints hold by case analysis, freed while slew and load are repaired
set scan_case_ports {scan_en scan_mode}
set scan_chains {clk {8} ring_clk {9}}
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}
set scan_no_chain_end {*sync*stage1*}
# The top's flops lie along the whole strip, so each chain turns within its far column (run 5: splitting the
# flops by height left a link from the channel's east end to the west region, -299.7 ps in func mode)
set scan_split_columns 1

# floorplan: strips and channels around the partitions, and the units that stay in the west region
# The region takes whole RTL units, since lists of register names missed registers that synthesis names after a
# parent's net (run 5: core_reset_copy, placed in the channel, left -163.7 ps into the register file's clock gates).
# The configuration port's first stage, which the write FIFO feeds, stays in the region (run 5: -84.9 ps after
# global routing without it, -10.4 ps with it); its later stages spread along the channel to stress.
set west_region 40.0
set partition_gap 2.0
set south_channel 12.0
set north_strip 3.0
set east_strip 6.0
set bottom_margin_rows 1
set top_margin_rows 1
set side_margin_sites 2
set macro_halo 1.0
set min_row_width 1.0
set west_region_units {u_reset u_ring_node u_write_fifo u_message u_regfile u_sequencer u_coef_gen}
set west_region_registers {core_reset_copy* u_config.cfg_*}
# the flag that holds the AXI4 valids low during reset stands beside their ports
set east_strip_registers {u_axi_valid_sync.*}
# The configuration port's last stage and the first stage of its read data stand in the channel at stress's
# configuration pins, since stress spends over 230 ps inside from those pins (run 6 trial: -39.7 ps at the
# clock tree stage and -21.6 ps after global routing with the placer's choice)
set stress_port_registers {
  u_config.stress_cfg_* {u_config.return_stage\[?\]*} {u_config.return_stage\[[12]?\]*} {u_config.return_stage\[3[01]\]*}
}
# The broadcast's last stage for stress's set inputs stands in the channel at the middle of the pins that each of
# its registers drives (second release run: placed with the stages before it at the channel's west end, its wires
# to stress's set pins read -17.4 ps after the touch-up). The registers that drive the slices only stay free: with
# them in a region at x = 282 to 322 um, their chains and their nets back to slices 0 and 1 doubled the wires across
# the channel's west half, and global routing sent stress's status nets to the register file round the slices
# through the north strip (-589.4 ps at global routes)
set centre_region_registers {u_broadcast.orbit_width* u_broadcast.orbit_height* u_broadcast.orbit_load* u_broadcast.frame_tag* u_broadcast.wear_*}
set centre_region_width 40.0

# floorplan checks
set pin_sides {
  north {pix_in*}
  south {pix_out* clk}
  east {axi_*}
  west {ring_* rst_n scan_*}
}
set clock_at_middle 1
set macro_orientations {R0}
set macro_edges {}
set macro_layout row
set channel_edges {south north east}

# power grid
# M7 straps at 5.4 um: the drop map of run 5 put the worst drop (1.21%, 1.32%) at the partitions' joins to the
# straps, and half the pitch, which doubles the joins over each partition, read 0.73% on VDD on the same layout
set strap_pitch 5.4
set top_strap_pitch 5.4
set supply_pin_layer M7

# placement
# Repair buffers over a partition must reach a channel row, 12 um or more away
set max_displacement {500 300}
set place_density 0.50
set min_routing_layer M2
set max_routing_layer M7

# clock tree and hold repair
set clock_port clk
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 8
# the top's scan links cross gated subtrees up to 280 ps apart, which took over 7,000 hold buffers in run 1
set hold_buffer_percent 45

# routing: room left on the lower layers for pin access. Every east-west wire of the top runs in the 12 um south
# channel or the 3 um north strip, and on M4 the channel's mouth at the west region carried 185 of about 204 tracks.
# With 0.2 on M4 and M6, the third release run's global routes sent 27 nets from the west region along the north
# strip and down the gaps between the slices, -654.6 ps on u_config.return_stage into u_message.fetch_data, and the
# ECO's incremental routing on a second placement had not converged after 25 minutes. At 0.1 on M4 and M6 the same
# placement routed with 4 extra iterations in place of 47 and no net in the north strip (-46.1 ps at global routes);
# the channel's cells fill at most 30% of its area, so the horizontal layers there carry long wires, not pin access.
set route_adjustments {M2 0.5 M3 0.3 M4 0.1 M5 0.2 M6 0.1 M7 0.2}
set route_setup_options {-skip_buffer_removal}
set route_repair_design_again 1

# ECO on the routed top. Run 6 read hold +3.9 ps in the ECO and -14.9 ps at sign-off on AXI inputs into stress
# (its port budgets then counted from a register chosen before the wires were read), left 7 pins over the 160 ps
# slew limit after the full route (168.8 ps on scan_en), and left u_broadcast's paths into stress at -7.8 ps;
# flat timing read those 32 ps worse than stress's timing view
set eco_hold_margin 10
set eco_setup_margin 20
set eco_launch_margin 40
set eco_max_transition 160
set eco_slew_upsize_margin 15
# The touch-up's and B0's detailed routes at the top route every data net from their guides from the second
# attempt on: in the fourth release run each attempt on the nets around a stopping pin stopped again after
# about 27 minutes (DRT-1231, on three registers of u_regfile in turn), and the full route of the fourth attempt
# routed in 39 minutes
set touch_route_full_attempt 2
set b0_route_full_attempt 2

# Mean register latency at SS of each hardened block from its own clock pin, from the blocks' run-4 sign-off
# (clock_latency; run 3 gave 213 and 228 ps), and the buffer that delays the trunks to match
set block_insertion_ps {pso_slice 233 pso_stress 227}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_trunk_buffer BUFx12f_ASAP7_75t_L
set cts_trunk_step 60

# Splitting the top's long tree wires moved its registers' latency spread from 183 to 302 ps, so the top keeps
# the builder's wires, and asks it to balance the levels of its gated subtrees
set cts_max_wire 0
set cts_options {-balance_levels}
# The channel's registers get a tree of their own, a spine with leaf clusters, balanced to the west region's at SS
set cts_split_x [expr {$west_region + 1.0}]
set cts_register_trunk 0
set cts_split_step 60.0
set cts_split_cluster_size 16
set cts_split_cluster_span 30.0
set cts_split_leaf_buffer BUFx8_ASAP7_75t_L
