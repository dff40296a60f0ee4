# pso_slice functional mode

# Locate the port budget procedures beside the installed signoff command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

# Core clock
create_clock -name clk -period 941 [get_ports clk]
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

# Functional mode holds the scan enable low, except in a timing view, which must keep the scan arcs for the top's shift mode
if {![info exists ::timing_model_view]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Design rules
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# Port loads and drivers
set_load 5 [all_outputs]
# Timing views are written without drivers, or every arc would include the clock port's driver
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set core [at_mean_arrival clk]

# Pixel stream from the top's north ports through buffers
set stream_in [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol}]
set_input_delay {*}$core -max 450 $stream_in
set_input_delay {*}$core -min 0 $stream_in

# Per-frame set, reset and strap from registers in the top's south channel
set set_in [get_ports {rst_n slice_index[*] orbit_load orbit_dx[*] orbit_dy[*] orbit_hcoef[*] orbit_vcoef[*] frame_width[*] frame_height[*]}]
set_input_delay {*}$core -max 300 $set_in
set_input_delay {*}$core -min 0 $set_in

# Pixel stream to the top's south ports through buffers
set stream_out [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol}]
set_output_delay {*}$core -max 450 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Frame error to the status register in the top's west region
set_output_delay {*}$core -max 600 [get_ports frame_error]
set_output_delay {*}$core -min 0 [get_ports frame_error]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 300 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
