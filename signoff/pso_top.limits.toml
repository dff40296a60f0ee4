# pso_top: the strip with four slices, stress, the orbit sequencer and the register ring
kind = "block"
kit = "asap7"
cells = 20000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.160

# core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941

# register ring clock in functional mode
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# uncertainty for every clock and mode: hold, setup
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.028]

# pixels in, north edge
[[timing.port]]
name = ["pix_in*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# pixels out, south edge
[[timing.port]]
name = ["pix_out*"]
modes = ["func"]
output_ns = [0.0, 0.380]

# AXI4 master, east edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# register ring, west edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# test and other ports in every mode, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# four pixels per cycle from the sustained workload
[[goal]]
figure = "bench_pixels_per_cycle"
min = 3.999

# 4.25 Gpixel/s at the signed-off period
[[goal]]
figure = "gpixels_per_s"
value = "bench_pixels_per_cycle / period_ns"
min = 4.25

# a 4.5:1 strip of about 791 x 176 um: the partitions at the outlines above and one height, the west region, partition gaps, the 12 um south channel and the north and east strips
[[goal]]
figure = "die_area_um2"
max = 139200
