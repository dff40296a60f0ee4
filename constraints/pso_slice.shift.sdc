# pso_slice scan shift mode

# Locate the port budget procedures beside the installed signoff command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so its delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# Design rules
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# Port loads and drivers
set_load 5 [all_outputs]
# Timing views are written without drivers, or every arc would include the clock port's driver
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Every port at 40% of the shift period
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
