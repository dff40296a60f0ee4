# pso_top scan shift mode

# Locate the port budget procedures beside the installed signoff command
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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

# Shift mode holds scan shift and scan test mode high, so the resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Every port at 40% of the shift period, ring ports and chain 9 on the ring clock
set ring_inputs [get_ports {ring_in_valid ring_in_flit[*] scan_in[9]}]
set ring_outputs [get_ports {ring_out_valid ring_out_flit[*] scan_out[9]}]
set core_inputs [get_ports -filter {direction == input} {pix_in* axi_* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports -filter {direction == output} {pix_out* axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The resets are asserted asynchronously and released through synchronizers in shift mode too, so they have the
# functional bound to the registers and no hold relation. With a port budget on the core clock they had taken the
# crossings' bound into the ring clock's registers (run 5: -4.15 ns at SS).
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The clocks stay unrelated in shift mode: crossings keep their functional bound and have no hold relation
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
