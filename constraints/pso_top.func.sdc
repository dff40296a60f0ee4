# pso_top functional mode

# Locate the port budget procedures beside the installed signoff command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

# Core clock
create_clock -name clk -period 941 [get_ports clk]

# Register ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The partitions' views give each clock-to-output arc at the nominal delay of the partition's clock tree and
# output path, without the partition's own derates. These wider derates cover the derated paths of each view's
# session; the view step checks that they do, at every corner, and fails where they do not. Flat timing reads
# the partitions' netlists in place of the views, and their cells take the derates above.
set partition_views [get_lib_cells -quiet {*/pso_slice */pso_stress}]
if {[llength $partition_views]} {
  set_timing_derate -early 0.87 -cell_delay $partition_views
  set_timing_derate -late 1.07 -cell_delay $partition_views
}

# Functional mode holds scan shift and scan test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The stress view has no arcs to the AXI4 fields that the interface description fixes (ID 0, INCR bursts
# of at most 16 beats of 16 bytes, cache 4'b0011, no lock, protection or QoS, 16-byte aligned addresses),
# so they are held at those values here
foreach {pin value} {
  awid 0000 arid 0000 awsize 100 arsize 100 awburst 01 arburst 01 awcache 0011 arcache 0011
  awprot 000 arprot 000 awqos 0000 arqos 0000
} {
  set width [string length $value]
  for {set bit 0} {$bit < $width} {incr bit} {
    set_case_analysis [string index $value [expr {$width - 1 - $bit}]] [get_pins "u_stress/axi_${pin}\[$bit\]"]
  }
}
set_case_analysis 0 [get_pins {u_stress/axi_awlock u_stress/axi_arlock}]
set_case_analysis 0 [get_pins {u_stress/axi_awlen[4] u_stress/axi_awlen[5] u_stress/axi_awlen[6] u_stress/axi_awlen[7]}]
set_case_analysis 0 [get_pins {u_stress/axi_arlen[4] u_stress/axi_arlen[5] u_stress/axi_arlen[6] u_stress/axi_arlen[7]}]
set_case_analysis 0 [get_pins {u_stress/axi_awaddr[0] u_stress/axi_awaddr[1] u_stress/axi_awaddr[2] u_stress/axi_awaddr[3]}]
set_case_analysis 0 [get_pins {u_stress/axi_araddr[0] u_stress/axi_araddr[1] u_stress/axi_araddr[2] u_stress/axi_araddr[3]}]

# Design rules
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Port loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Pixel streams, north and south
set stream_in [get_ports {pix_in*}]
set_input_delay {*}$core -max 380 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set stream_out [get_ports {pix_out*}]
set_output_delay {*}$core -max 380 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# AXI4 master, east
set axi_in [get_ports -filter {direction == input} axi_*]
set_input_delay {*}$core -max 500 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set axi_out [get_ports -filter {direction == output} axi_*]
set_output_delay {*}$core -max 500 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Register ring, west
set ring_in [get_ports {ring_in_valid ring_in_flit[*]}]
set_input_delay {*}$ring -max 2500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_flit[*]}]
set_output_delay {*}$ring -max 2500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports at 40% of their clock's period: chain 9 is on the ring clock
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -max 377 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -max 377 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[9]}]

# The scan ports on the west edge reach chains that end up to 700 um away. They carry data only while
# shifting, which the shift mode times at 10 ns, so in functional mode they are not timed.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# The resets are asserted asynchronously and released through synchronizers, so their assertion is
# bounded to one core period to reach every synchronizer, and they have no hold relation
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The write FIFO pointers, FIFO entries, the core-to-ring message and the core active flag cross
# between unrelated clocks: their skew is bounded to one core period, and they have no hold relation
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
