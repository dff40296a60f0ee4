# pso_top B0 shift mode with uncertainty beyond the clock period

source constraints/b0/pso_top.shift.sdc

# Uncertainty of 20 ns leaves every setup and hold check negative, in both modes
set_clock_uncertainty -setup 20000 [all_clocks]
set_clock_uncertainty -hold 20000 [all_clocks]
