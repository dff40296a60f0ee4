include = "signoff/pso_stress.limits.toml"
design = "designs/pso_stress.json"

[files]
synth = "build/pso_stress/synth.v"
odb = "build/pso_stress/final.odb"
gds = "build/pso_stress/final.gds"

# Runs past the design bench's twelve
[[extra_bench]]
top = "pso_tb"
files = ["rtl/pso_reset_sync.sv", "rtl/pso_slice.sv", "rtl/pso_slice_aligner.sv", "rtl/pso_slice_filter.sv", "rtl/pso_slice_flush.sv", "rtl/pso_slice_frame_set.sv", "rtl/pso_slice_horizontal_filter.sv", "rtl/pso_slice_input.sv", "rtl/pso_slice_line_store.sv", "rtl/pso_slice_output.sv", "rtl/pso_slice_predict.sv", "rtl/pso_slice_row_taps.sv", "rtl/pso_slice_vertical_filter.sv", "rtl/pso_slice_word_assembly.sv", "rtl/pso_sram_256x128.sv", "rtl/pso_top.sv", "rtl/pso_top_broadcast.sv", "rtl/pso_top_coef_gen.sv", "rtl/pso_top_config.sv", "rtl/pso_top_message.sv", "rtl/pso_top_regfile.sv", "rtl/pso_top_reset.sv", "rtl/pso_top_ring_node.sv", "rtl/pso_top_sequencer.sv", "rtl/pso_top_wear_tap.sv", "rtl/pso_top_write_fifo.sv", "tb/pso_tb_ref.sv", "tb/pso_tb_video.sv", "tb/pso_tb_axi.sv", "tb/pso_tb_ring.sv", "tb/pso_tb.sv", "tb/pso_tb_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=wear_bound", "+test=split_response", "+test=row_queue", "+test=cut_idle", "+test=reset_fall", "+test=cut_depth"]

[[mode]]
name = "func"
sdc = ["constraints/pso_stress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pso_stress.shift.sdc"]

# the kit's model ORs writes into the word; this one replaces it
# Outline fixed at RTL freeze, a core of 154.548 x 151.200 um
[[goal]]
figure = "core_area_um2"
max = 23368

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the bench of the top simulates the other partition too
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# Port budgets of stress, derived from the top's structure (the floorplan
# description, Partition port budgets). They are the project's, not locked.
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["lane*", "rst_n", "orbit_load", "frame_*", "wear_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_data*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["cfg_rdata*", "status_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Unread inputs and constant outputs

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid", "axi_rlast"]
reason = "The merge issues every transaction with ID 0 and counts the beats of each read burst itself, so the response IDs and RLAST are ignored, as the interface description's AXI4 master table states."

[[allow]]
what = "unread_input"
names = ["frame_height[0]", "frame_height[1]"]
reason = "Stress counts whole block rows of four rows, and the height must be a multiple of 4, so only frame_height[12:2] is read."

[[allow]]
what = "unread_input"
names = ["frame_width[0]", "frame_width[1]"]
reason = "The width must be a multiple of 4 (interface description, GEOMETRY), and stress counts beats, blocks and lost blocks from frame_width[10:2] alone."

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_arid", "axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_awlock", "axi_arlock", "axi_awcache", "axi_arcache", "axi_awprot", "axi_arprot", "axi_awqos", "axi_arqos"]
reason = "The interface description fixes these AXI4 fields for every transaction (ID 0, 16-byte beats, INCR bursts, cache 4'b0011, no lock, protection or QoS)."

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "Bursts are at most 16 beats, so the upper four length bits are 0, and burst addresses are 16-byte aligned, so the lower four address bits are 0."
