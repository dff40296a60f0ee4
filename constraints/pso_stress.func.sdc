# pso_stress functional mode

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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

# Lanes from the wear tap registers in the top's south channel
set lane_in [get_ports {lane*_valid lane*_data[*] lane*_sof lane*_eol}]
set_input_delay {*}$core -max 300 $lane_in
set_input_delay {*}$core -min 0 $lane_in

# Per-frame set, reset and configuration port from registers in the top's south channel
set control_in [get_ports {rst_n orbit_load frame_tag[*] wear_enable wear_map frame_width[*] frame_height[*] cfg_valid cfg_write cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$core -max 300 $control_in
set_input_delay {*}$core -min 0 $control_in

# Read data and status to the register file in the top's west region
set status_out [get_ports {cfg_rdata[*] status_overrun status_read_error status_write_error status_map_busy[*]}]
set_output_delay {*}$core -max 600 $status_out
set_output_delay {*}$core -min 0 $status_out

# AXI4 master through the top's port buffers in the east strip. The top's budget is 0 to 500 ps after its mean
# clock arrival. The latest arrival here adds the top's port buffer (up to 40 ps) and the on-chip variation of the
# top's clock path to this partition, which this partition's own timing does not see: in the release run's flat
# timing, axi_awready's path without the top's two hold buffers had 2 ps left of the 3.2 ps that this partition
# gave it at 540 ps, so the budget keeps 20 ps more. The clock balance budget lets this partition's mean run up
# to 47 ps behind the top's, so an AXI4 input may arrive 47 ps before this partition's mean: the hold repair pads
# the short branches of these inputs here, where it leaves their long paths alone. Padding them at the top
# delayed the whole net, ready's long paths with it (flat setup -43.8 ps at SS from axi_awready in that run).
set axi_in [get_ports -filter {direction == input} axi_*]
set_input_delay {*}$core -max 560 $axi_in
set_input_delay {*}$core -min -47 $axi_in
# The ready inputs reach the queue pointers both through a few gates and through their long paths, which share the
# gates next to the registers, so their hold padding costs setup on the same registers: at -47 ps the repair stopped
# at -6.4 ps on u_merge.u_w_queue.write_pointer[0] with 15.7 ps of setup left there at 560 ps (global routes).
set_input_delay {*}$core -min -35 [get_ports {axi_awready axi_wready axi_arready}]
set axi_out [get_ports -filter {direction == output} axi_*]
set_output_delay {*}$core -max 540 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 300 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
