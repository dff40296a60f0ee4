# pso_slice settings

# synthesis
set top_module pso_slice
set rtl_files {
  pso_pkg.sv
  pso_clock_gate.sv
  pso_sram_256x128.sv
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
}
set macro_masters {fakeram_256x128}
set hard_blocks {}
set synth_vts {RVT LVT SLVT}
set synth_period_ps 941

# scan: chains by clock, stitched after global placement
set scan_enable_port scan_en
# scan ports that the func constraints hold by case analysis, freed while slew and load are repaired
set scan_case_ports {scan_en}
set scan_chains {clk {0 1 2 3}}
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_no_chain_end {*sync*stage1*}

# floorplan: the outline is fixed at RTL freeze
set core_sites 2738
set core_rows 592
set bottom_margin_rows 1
set top_margin_rows 1
set side_margin_sites 2
set pin_channel 12.0
set macro_halo 1.0
set min_row_width 1.0
set target_utilization 53.0

# floorplan checks
set pin_sides {
  north {pix_in_*}
  south {clk rst_n slice_index* orbit_* frame_* pix_out_* scan_*}
}
set clock_at_middle 1
set macro_orientations {MY R0}
set macro_edges {north}
set macro_layout pairs
set channel_edges {}

# power grid
set strap_pitch 5.4
set supply_pin_layer M6

# placement
set max_displacement {500 100}
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M6

# clock tree and hold repair
set clock_port clk
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 15
set hold_buffer_percent 30

# ECO margins: B0 raises hold uncertainty by 5 ps, and hold inside a block reads 4 to 6 ps worse in flat timing
set eco_hold_margin 12
set eco_setup_margin 8

# routing: room left on the lower layers for pin access
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
