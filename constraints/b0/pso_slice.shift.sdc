# pso_slice scan shift mode, B0 revision

source constraints/pso_slice.shift.sdc

# Raise hold uncertainty and tighten the data transition limit for B0, and restate the clock limit,
# which stays at 80 ps
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
set_max_transition -clock_path 80 [all_clocks]
