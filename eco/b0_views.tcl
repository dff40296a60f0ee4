# B0 abstract and timing view of a hardened block

# One corner per session, or every view would get the slow corner's clock to output
set session_corners [list $::env(CORNER)]
source eco/b0_session.tcl
read_physical_views
read_db $out_dir/final.odb

# Leave out the port drivers, which a timing view would count into every arc
set ::timing_model_view 1
read_b0_constraints func
read_spef $out_dir/final.spef

file mkdir $out_dir/views
write_timing_model -library_name ${top_module}_$::env(CORNER) -cell_name $top_module \
  $out_dir/views/${top_module}_$::env(CORNER).lib
# The model leaves out the derates, so its setup and hold arcs are recomputed from the derated paths
source flow/view_derate.tcl
derate_view_constraints $out_dir/views/${top_module}_$::env(CORNER).lib [view_clock_pins]
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$top_module.lef
}
puts "b0_views: $top_module at $::env(CORNER) written to $out_dir/views"
