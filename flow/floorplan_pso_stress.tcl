# Stress macros and pins

initialize_outline $core_sites $core_rows

# Wear banks in name order: lane k owns banks 2k and 2k + 1, one face-to-face pair
set macros [instances_of fakeram_256x64]
if {[llength $macros] != 8} {
  error "floorplan: expected 8 fakeram_256x64, found [llength $macros]"
}
set macro_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$macro_master getWidth] / 1000.0}]
set macro_height [expr {[$macro_master getHeight] / 1000.0}]
set pair_width [expr {2 * $macro_width + $pin_channel}]

# Lanes 0 and 1 flush with the south edge, lanes 2 and 3 flush with the north edge, side by side from the west edge
set channels {}
for {set lane 0} {$lane < 4} {incr lane} {
  set pair_x [expr {$core_left + ($lane % 2) * $pair_width}]
  set pair_y [expr {$lane < 2 ? $core_bottom : $core_top - $macro_height}]
  # The left macro is mirrored so that its pin edge faces the right macro's
  fix_macro [lindex $macros [expr {2 * $lane}]] $pair_x $pair_y MY M4
  fix_macro [lindex $macros [expr {2 * $lane + 1}]] [expr {$pair_x + $macro_width + $pin_channel}] $pair_y R0 M4
  lappend channels [list [expr {$pair_x + $macro_width + $macro_halo}] [expr {$pair_x + $macro_width + $pin_channel - $macro_halo}]]
}
set strip_x [expr {$core_left + 2 * $pair_width}]
puts [format "floorplan: banks across the west %.3f um, AXI strip %.3f um" [expr {$strip_x - $core_left}] [expr {$core_right - $strip_x}]]

# Lane inputs at the south mouths of the pin channels, each below its own pair, with the clock in the east mouth
lassign [lindex $channels 0] west_left west_right
lassign [lindex $channels 1] east_left east_right
set east_middle [expr {($east_left + $east_right) / 2}]
spread_pins [ports lane0_valid lane0_sof lane0_eol lane0_data lane2_valid lane2_sof lane2_eol lane2_data] south $west_left $west_right M3
spread_pins [ports lane1_valid lane1_sof lane1_eol lane1_data] south $east_left [expr {$east_middle - 0.3}] M3
spread_pins clk south [expr {$east_middle - 0.2}] [expr {$east_middle + 0.2}] M3
spread_pins [ports lane3_valid lane3_sof lane3_eol lane3_data] south [expr {$east_middle + 0.3}] $east_right M3

# Per-frame set, configuration port, status, reset and scan on the south edge of the AXI strip
spread_pins [ports scan_en scan_in rst_n orbit_load frame_tag wear_enable wear_map frame_width frame_height \
  cfg_valid cfg_write cfg_addr cfg_data cfg_rdata status_overrun status_read_error status_write_error status_map_busy scan_out] \
  south [expr {$strip_x + 1.0}] [expr {$core_right - 1.0}] M3

# AXI4 channels on the east edge, from the south: write address, write data, write response, read address, read data
set axi [ports axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache axi_awprot axi_awqos axi_awvalid axi_awready \
  axi_wdata axi_wstrb axi_wlast axi_wvalid axi_wready axi_bid axi_bresp axi_bvalid axi_bready \
  axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot axi_arqos axi_arvalid axi_arready \
  axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready]
spread_pins $axi east [expr {$core_bottom + 2.0}] [expr {$core_top - 2.0}] M4
