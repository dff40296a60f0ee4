# pso_slice: the resampler slice, placed four times in pso_top
kind = "block"
kit = "asap7"
cells = 44000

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

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# uncertainty for every clock and mode: hold, setup
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.028]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0

# outline at 53% utilization: 12,503 um2 of cells, taps and macros (first full pass, routed) over a core of 23,591 um2, with the die's row and site margins
[[goal]]
figure = "die_area_um2"
max = 23750
