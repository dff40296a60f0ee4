include = "signoff/pso_slice.limits.toml"
design = "designs/pso_slice.json"

[files]
synth = "build/pso_slice/synth.v"
odb = "build/pso_slice/final.odb"
gds = "build/pso_slice/final.gds"

# Runs past the design bench's twelve
[[extra_bench]]
top = "pso_tb"
files = ["rtl/pso_reset_sync.sv", "rtl/pso_sram_256x64.sv", "rtl/pso_stress.sv", "rtl/pso_stress_bank.sv", "rtl/pso_stress_block_sum.sv", "rtl/pso_stress_burst.sv", "rtl/pso_stress_lane.sv", "rtl/pso_stress_merge.sv", "rtl/pso_stress_pwl.sv", "rtl/pso_stress_queue.sv", "rtl/pso_stress_regs.sv", "rtl/pso_sync.sv", "rtl/pso_top.sv", "rtl/pso_top_broadcast.sv", "rtl/pso_top_coef_gen.sv", "rtl/pso_top_config.sv", "rtl/pso_top_message.sv", "rtl/pso_top_regfile.sv", "rtl/pso_top_reset.sv", "rtl/pso_top_ring_node.sv", "rtl/pso_top_sequencer.sv", "rtl/pso_top_wear_tap.sv", "rtl/pso_top_write_fifo.sv", "tb/pso_tb_ref.sv", "tb/pso_tb_video.sv", "tb/pso_tb_axi.sv", "tb/pso_tb_ring.sv", "tb/pso_tb.sv", "tb/pso_tb_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=wear_bound", "+test=split_response", "+test=row_queue", "+test=cut_idle", "+test=reset_fall", "+test=cut_depth"]

[[mode]]
name = "func"
sdc = ["constraints/pso_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pso_slice.shift.sdc"]

# the kit's model ORs writes into the word; this one replaces it
# Outline fixed at RTL freeze, a core of 155.628 x 155.520 um
[[goal]]
figure = "core_area_um2"
max = 24204

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the bench of the top simulates the other partition too
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# Port budgets of the slice, derived from the top's structure (the floorplan
# description, Partition port budgets). They are the project's, not locked.
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rst_n", "slice_index*", "orbit_*", "frame_width*", "frame_height*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["frame_error", "scan_out*"]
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
