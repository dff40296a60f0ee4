# Slice macros and pins

initialize_outline $core_sites $core_rows

# Line store macros in name order: each pair holds one line, even words left and odd words right
set macros [instances_of fakeram_256x128]
if {[llength $macros] != 6} {
  error "floorplan: expected 6 fakeram_256x128, found [llength $macros]"
}
set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [expr {[$macro_master getWidth] / 1000.0}]
set macro_height [expr {[$macro_master getHeight] / 1000.0}]

# Three face-to-face pairs flush with the north edge and with both side edges
set pair_width [expr {2 * $macro_width + $pin_channel}]
set pair_gap [expr {($core_width - 3 * $pair_width) / 2}]
set macro_y [expr {$core_top - $macro_height}]
set channels {}
for {set pair 0} {$pair < 3} {incr pair} {
  set pair_x [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
  # The left macro is mirrored so that its pin edge faces the right macro's
  fix_macro [lindex $macros [expr {2 * $pair}]] $pair_x $macro_y MY M4
  fix_macro [lindex $macros [expr {2 * $pair + 1}]] [expr {$pair_x + $macro_width + $pin_channel}] $macro_y R0 M4
  lappend channels [list [expr {$pair_x + $macro_width}] [expr {$pair_x + $macro_width + $pin_channel}]]
}
puts [format "floorplan: pairs %.3f um wide, %.3f um apart" $pair_width $pair_gap]

# Keep cells out of the gaps between pairs, whose rows would be too short for taps
for {set gap 0} {$gap < 2} {incr gap} {
  set gap_x [expr {$core_left + ($gap + 1) * $pair_width + $gap * $pair_gap}]
  set blockage [odb::dbBlockage_create $block [um $gap_x] [um [expr {$macro_y - $macro_halo}]] [um [expr {$gap_x + $pair_gap}]] [um $core_top]]
}

# Pixel stream pins at the north mouths of the three pin channels
set stream_in [ports pix_in_valid pix_in_sof pix_in_eol pix_in_data]
set per_channel [expr {int(ceil([llength $stream_in] / 3.0))}]
for {set pair 0} {$pair < 3} {incr pair} {
  lassign [lindex $channels $pair] left right
  spread_pins [lrange $stream_in [expr {$pair * $per_channel}] [expr {($pair + 1) * $per_channel - 1}]] \
    north [expr {$left + $macro_halo}] [expr {$right - $macro_halo}] M3
}

# South edge: scan in at the west end, then the per-frame set, the clock in the middle, the output stream, scan out at the east end
set middle [expr {$die_width / 2}]
spread_pins [ports scan_en scan_in] south [expr {$core_left + 2.0}] [expr {$core_left + 8.0}] M3
set set_in [ports rst_n slice_index orbit_load orbit_dx orbit_dy orbit_hcoef orbit_vcoef frame_width frame_height]
spread_pins $set_in south [expr {$core_left + 10.0}] [expr {$middle - 4.0}] M3
spread_pins clk south [expr {$middle - 0.5}] [expr {$middle + 0.5}] M3
spread_pins [ports pix_out_valid pix_out_sof pix_out_eol pix_out_data frame_error] south [expr {$middle + 4.0}] [expr {$core_right - 10.0}] M3
spread_pins [ports scan_out] south [expr {$core_right - 8.0}] [expr {$core_right - 2.0}] M3
