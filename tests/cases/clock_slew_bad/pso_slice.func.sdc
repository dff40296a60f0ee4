# pso_slice func mode with a slow clock source

source constraints/pso_slice.func.sdc

# Load the clock port with 200 fF outside, which its driving cell must charge as well, so that the clock's edge
# is far too slow at the port. A load of 200 fF on the first register's clock net, the earlier form of this case,
# left the routed run-5 slice under the limit, since that net carries extracted parasitics.
set_load 200 [get_ports clk]
