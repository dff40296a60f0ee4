# pso_slice B0 func mode with a slow clock source

source constraints/b0/pso_slice.func.sdc

# Load the clock port with 200 fF outside, which its driving cell must charge as well, so that the clock's edge
# is far too slow at the port
set_load 200 [get_ports clk]
