# pso_slice shift mode with a slow clock buffer

source constraints/pso_slice.shift.sdc

# Load the clock net of one register with 200 fF, as a buffer far too weak for its net would see it
set_load 200 [get_nets -of_objects [lindex [all_registers -clock_pins] 0]]
